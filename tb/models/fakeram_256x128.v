module fakeram_256x128 (
  clk,
  rd_out,
  we_in,
  ce_in,
  addr_in,
  wd_in
);

  input clk;
  output reg [127:0] rd_out;
  input we_in;
  input ce_in;
  input [7:0] addr_in;
  input [127:0] wd_in;

  reg [127:0] mem [0:255];

  // the library leaves a read of the written word open, so a write reads the old word as fakeram_256x64 does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
