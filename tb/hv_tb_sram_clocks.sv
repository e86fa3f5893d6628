module hv_tb_sram_clock_check
  import hv_tb_pkg::*;
(
  input logic clk,
  input logic ce_in
);

  // the core clock and scan enable at the bench top, so that no name inside the design is needed
  logic core_clk;
  logic scan_en;
  logic rst_n;

  assign core_clk = hauyne_vpu_tb.clk;
  assign scan_en = hauyne_vpu_tb.scan_en;
  assign rst_n = hauyne_vpu_tb.rst_n;

  // ce_in as it stood before the current time step
  logic enable_now = 1'b0;
  logic enable_before = 1'b0;
  realtime enable_changed_at = -1.0;

  always @(ce_in) begin
    if ($realtime != enable_changed_at)
      enable_before = enable_now;
    enable_now = ce_in;
    enable_changed_at = $realtime;
  end

  // the core edge and what the macro must see at it
  realtime edge_at = -1.0;
  logic expected = 1'b0;
  logic reset_seen = 1'b0;
  logic judged = 1'b0;

  always @(posedge core_clk) begin
    edge_at = $realtime;
    expected = enable_changed_at == $realtime ? enable_before : enable_now;
    judged = reset_seen && scan_en === 1'b0;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
  end

  // rising edges of the macro clock since the last falling edge of clk
  int unsigned rises = 0;
  realtime rise_at = -1.0;

  always @(posedge clk) begin
    if (rises == 0)
      rise_at = $realtime;
    rises = rises + 1;
  end

  // judged half a cycle later, when every delta of the edge has settled
  always @(negedge core_clk) begin
    if (judged && scan_en === 1'b0) begin
      assert (!$isunknown(expected))
        else bench_fail($sformatf("%m: ce_in unknown at the clk edge at %0.3f ns", edge_at));
      assert (rises == (expected === 1'b1 ? 1 : 0))
        else bench_fail($sformatf("%m: macro clock rose %0d times in the cycle of the clk edge at %0.3f ns, with ce_in %b",
                                  rises, edge_at, expected));
      assert (rises == 0 || rise_at == edge_at)
        else bench_fail($sformatf("%m: macro clock rose at %0.3f ns, away from the clk edge at %0.3f ns", rise_at, edge_at));
    end
    rises = 0;
  end

endmodule

bind fakeram_256x64 hv_tb_sram_clock_check u_clock_check (
  .clk   (clk),
  .ce_in (ce_in)
);
