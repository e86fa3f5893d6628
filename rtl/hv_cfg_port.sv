module hv_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_side_rst_n,
  input  logic        clk,
  input  logic        cfg_core_rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  output logic        cfg_ack,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // cfg_clk edge registers
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_synced;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_side_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= cfg_req;
      cfg_ack <= ack_synced;
    end
  end

  always_ff @(posedge cfg_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // the read hold has been stable since before the acknowledge was sent
  logic [31:0] read_hold;

  always_ff @(posedge cfg_clk) begin
    if (ack_synced && cfg_side_rst_n) begin
      cfg_rdata <= read_hold;
    end
  end

  // core side, reset only with the register port so that an access
  // acknowledged before a core reset still completes
  logic request_synced;
  logic acknowledge;
  logic start;

  hv_sync u_request_sync (
    .clk   (clk),
    .rst_n (cfg_core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  hv_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_side_rst_n),
    .d     (acknowledge),
    .q     (ack_synced)
  );

  // no access starts while the core is in reset
  assign start = request_synced & ~acknowledge & ~reg_access & core_rst_n;

  always_ff @(posedge clk) begin
    if (!cfg_core_rst_n) begin
      reg_access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_access <= start;
      if (reg_access && core_rst_n) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // address and data held by the master, taken once the request is seen
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_core_rst_n) begin
      read_hold <= '0;
    end else if (reg_access && core_rst_n && !reg_write) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
