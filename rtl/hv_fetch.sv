module hv_fetch #(
  parameter int THREADS = 4,
  parameter int BANK = 0,
  localparam int LOCAL = (THREADS - BANK + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LOCAL-1:0]      fetch_req,
  input  logic [LOCAL-1:0][7:0] fetch_pc,
  output logic [LOCAL-1:0]      fetch_grant,
  output logic [127:0]          fetch_bundle,

  input  logic                  im_req,
  input  logic                  im_write,
  input  logic [7:0]            im_row,
  input  logic [127:0]          im_wdata,
  output logic                  im_grant,

  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [7:0]            mem_addr,
  output logic [127:0]          mem_wdata,
  input  logic [127:0]          mem_rdata
);

  // the thread after last_q ranks first; dma_last_q alternates the port with fetch
  logic [LOCAL-1:0]            last_q;
  logic                        dma_last_q;
  logic [LOCAL-1:0][LOCAL-1:0] above;
  logic [LOCAL-1:0]            first;
  logic                        fetch_any;
  logic [7:0]                  fetch_addr;

  always_comb begin
    for (int t = 0; t < LOCAL; t++) begin
      for (int u = 0; u < LOCAL; u++) begin
        above[t][u] = 1'b0;
        for (int k = 0; k < LOCAL; k++) begin
          if (last_q[k] && (u + 2 * LOCAL - k - 1) % LOCAL < (t + 2 * LOCAL - k - 1) % LOCAL) begin
            above[t][u] = 1'b1;
          end
        end
      end
      first[t] = fetch_req[t] && (fetch_req & above[t]) == '0;
    end
  end

  assign fetch_any = fetch_req != '0;
  assign im_grant = im_req && (!fetch_any || !dma_last_q);
  assign fetch_grant = im_grant ? '0 : first;

  always_comb begin
    fetch_addr = 8'd0;
    for (int t = 0; t < LOCAL; t++) begin
      fetch_addr = fetch_addr | ({8{first[t]}} & fetch_pc[t]);
    end
  end

  // instruction bank pins
  assign mem_ce = im_grant || fetch_any;
  assign mem_we = im_grant && im_write;
  assign mem_addr = im_grant ? im_row : fetch_addr;
  assign mem_wdata = im_wdata;
  assign fetch_bundle = mem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= LOCAL'(1) << (LOCAL - 1);
      dma_last_q <= 1'b0;
    end else begin
      if (fetch_grant != '0) begin
        last_q <= fetch_grant;
      end
      if (im_grant || fetch_any) begin
        dma_last_q <= im_grant;
      end
    end
  end

endmodule
