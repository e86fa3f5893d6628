bind fakeram_256x128 hv_tb_sram_clock_check u_clock_check (
  .clk   (clk),
  .ce_in (ce_in)
);
