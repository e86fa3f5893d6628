module hv_operand_xbar #(
  parameter int THREADS = 4
) (
  input  logic [THREADS-1:0][3:0][63:0] bank_rdata,
  input  logic [6:0][2:0]               op_thread,
  input  logic [6:0][1:0]               op_port,
  output logic [6:0][63:0]              operand,
  input  logic [5:0][63:0]              fwd_data,
  input  logic [6:0][2:0]               op_fwd
);

  // one-hot and-or select, balanced by synthesis
  logic [6:0][THREADS-1:0][3:0] pick;
  logic [6:0][63:0]             bank_value;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      bank_value[k] = '0;
      for (int t = 0; t < THREADS; t++) begin
        for (int p = 0; p < 4; p++) begin
          pick[k][t][p] = op_thread[k] == 3'(t) && op_port[k] == 2'(p);
          bank_value[k] = bank_value[k] | ({64{pick[k][t][p]}} & bank_rdata[t][p]);
        end
      end
    end
  end

  // forwarded values
  logic [6:0][5:0]  fwd_pick;
  logic [6:0]       forward;
  logic [6:0][63:0] fwd_value;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      fwd_value[k] = '0;
      for (int c = 0; c < 6; c++) begin
        fwd_pick[k][c] = op_fwd[k] == 3'(c + 1);
        fwd_value[k] = fwd_value[k] | ({64{fwd_pick[k][c]}} & fwd_data[c]);
      end
      forward[k] = |fwd_pick[k];
    end
  end

  // forwarded values win at the last level to add only one 2:1 mux to the bank read path
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      operand[k] = forward[k] ? fwd_value[k] : bank_value[k];
    end
  end

endmodule
