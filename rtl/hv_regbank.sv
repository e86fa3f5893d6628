module hv_regbank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][2:0]  rsel,
  output logic [3:0][63:0] rdata,
  input  logic [4:0]       res_valid,
  input  logic [4:0][2:0]  res_thread,
  input  logic [4:0][2:0]  res_reg,
  input  logic [4:0]       res_port,
  input  logic [4:0][63:0] res_data
);

  logic [7:0][63:0] regs;

  // read ports
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rdata[p] = regs[rsel[p]];
    end
  end

  // write port select
  logic [1:0][4:0]  take;
  logic [1:0]       port_valid;
  logic [1:0][2:0]  port_reg;
  logic [1:0][63:0] port_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_valid[p] = 1'b0;
      port_reg[p] = '0;
      port_data[p] = '0;
      for (int i = 0; i < 5; i++) begin
        take[p][i] = res_valid[i] && res_thread[i] == 3'(BANK) && res_port[i] == p[0];
        port_valid[p] = port_valid[p] | take[p][i];
        port_reg[p] = port_reg[p] | ({3{take[p][i]}} & res_reg[i]);
        port_data[p] = port_data[p] | ({64{take[p][i]}} & res_data[i]);
      end
    end
  end

  // registers behind their own clock gates
  for (genvar r = 0; r < 8; r++) begin : gen_reg
    logic        write0;
    logic        write1;
    logic        enable;
    logic        gclk;
    logic [63:0] value;

    assign write0 = port_valid[0] && port_reg[0] == 3'(r);
    assign write1 = port_valid[1] && port_reg[1] == 3'(r);
    assign enable = write0 || write1 || !rst_n;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (write0) begin
        value <= port_data[0];
      end else begin
        value <= port_data[1];
      end
    end

    assign regs[r] = value;
  end

  // one bus per write port, one port per register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((take[0] & (take[0] - 5'd1)) == 5'd0);
      assert ((take[1] & (take[1] - 5'd1)) == 5'd0);
      assert (!(port_valid[0] && port_valid[1] && port_reg[0] == port_reg[1]));
    end
  end

endmodule
