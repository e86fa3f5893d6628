module hv_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic enable;
  logic gclk_low;
  logic gclk_high;

  // no access while scan shifts
  assign enable = ce & ~scan_en;

  // one clock gate beside each macro, open only in access cycles
  hv_clock_gate u_clock_gate_low (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk_low)
  );

  hv_clock_gate u_clock_gate_high (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk_high)
  );

  // low and high 64 bits, side by side
  fakeram_256x64 u_ram_low (
    .clk     (gclk_low),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_ram_high (
    .clk     (gclk_high),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
