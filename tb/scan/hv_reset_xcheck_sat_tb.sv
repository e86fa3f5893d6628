`timescale 1ns / 1ps

module hv_reset_xcheck_sat_tb;

  localparam real CoreHalfPeriod = 0.5555;
  localparam real PortHalfPeriod = 5.0;
  localparam int ResetCycles = 8;
  localparam int CheckCycles = 200;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic dma_req_ready;
  logic dma_rsp_valid;
  logic disp_launch_ready;
  logic disp_retire_valid;
  logic [47:0] disp_retire_data;
  logic cfg_ack;

  hauyne_vpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .dma_req_valid(1'b0),
    .dma_req_ready(dma_req_ready),
    .dma_req_write(1'b0),
    .dma_req_addr('0),
    .dma_req_wdata('0),
    .dma_rsp_valid(dma_rsp_valid),
    .dma_rsp_ready(1'b1),
    .dma_rsp_rdata(),
    .disp_launch_valid(1'b0),
    .disp_launch_ready(disp_launch_ready),
    .disp_launch_data('0),
    .disp_retire_valid(disp_retire_valid),
    .disp_retire_ready(1'b1),
    .disp_retire_data(disp_retire_data),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rdata(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  always #(CoreHalfPeriod) clk = ~clk;
  always #(PortHalfPeriod) cfg_clk = ~cfg_clk;

  int errors = 0;

  // the saturation bit of the retire message counts as a control output
  function automatic void check(string when);
    logic [5:0] control;
    control = {dma_req_ready, dma_rsp_valid, disp_launch_ready, disp_retire_valid, cfg_ack, disp_retire_data[3]};
    if ($isunknown(control)) begin
      if (errors < 20) begin
        $display("%t %s: dma_req_ready %b dma_rsp_valid %b disp_launch_ready %b disp_retire_valid %b cfg_ack %b disp_retire_data[3] %b",
                 $time, when, dma_req_ready, dma_rsp_valid, disp_launch_ready, disp_retire_valid, cfg_ack,
                 disp_retire_data[3]);
      end
      errors++;
    end
  endfunction

  // both resets held for their cycles, then released on a falling edge of their own clock
  initial begin
    fork
      begin
        repeat (ResetCycles) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  end

  // the control outputs and the saturation bit are known at the end of reset and on every cycle after it
  initial begin
    wait (rst_n && cfg_rst_n);
    check("reset released");
    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
      @(negedge clk);
      check($sformatf("cycle %0d after reset", cycle));
    end
    if (errors != 0) $fatal(1, "reset: a control output or the saturation bit is unknown %0d times after reset", errors);
    $display("reset: every control output and the saturation bit known for %0d cycles after reset", CheckCycles);
    $finish;
  end

endmodule
