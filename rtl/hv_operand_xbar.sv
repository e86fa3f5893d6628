module hv_operand_xbar #(
  parameter int THREADS = 4
) (
  input  logic [THREADS-1:0][3:0][63:0] bank_rdata,
  input  logic [6:0][2:0]               op_thread,
  input  logic [6:0][1:0]               op_port,
  output logic [6:0][63:0]              operand
);

  // one-hot and-or select, balanced by synthesis
  logic [6:0][THREADS-1:0][3:0] pick;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      operand[k] = '0;
      for (int t = 0; t < THREADS; t++) begin
        for (int p = 0; p < 4; p++) begin
          pick[k][t][p] = op_thread[k] == 3'(t) && op_port[k] == 2'(p);
          operand[k] = operand[k] | ({64{pick[k][t][p]}} & bank_rdata[t][p]);
        end
      end
    end
  end

endmodule
