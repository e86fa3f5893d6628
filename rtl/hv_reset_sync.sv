module hv_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;

  // no asynchronous clear, so assertion also takes two edges
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    rst_out_n <= meta_n;
  end

endmodule
