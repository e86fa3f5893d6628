module hv_shuffle
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic [2:0]  rd_thread,
  input  logic [31:0] rd_op,
  input  logic        rd_wport,
  input  logic [63:0] rd_opa,
  input  logic [63:0] rd_opb,
  output logic        wb_valid,
  output logic [2:0]  wb_thread,
  output logic [2:0]  wb_reg,
  output logic        wb_port,
  output logic [63:0] wb_data,
  output logic        br_valid,
  output logic        br_taken,
  output logic [2:0]  br_thread,
  output logic [7:0]  br_target,
  output logic [63:0] fwd_e3_data
);

  // unit input registers
  logic        e1_shuf;
  logic        e1_branch;
  logic [2:0]  e1_thread;
  logic [2:0]  e1_reg;
  logic        e1_port;
  logic [15:0] e1_select;
  logic [1:0]  e1_cond;
  logic [7:0]  e1_target;
  logic [63:0] e1_opa;
  logic [63:0] e1_opb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_shuf <= 1'b0;
      e1_branch <= 1'b0;
    end else begin
      e1_shuf <= rd_valid && opcode(rd_op) == OP_SHUF;
      e1_branch <= rd_valid && opcode(rd_op) == OP_BR;
    end
  end

  always_ff @(posedge clk) begin
    e1_thread <= rd_thread;
    e1_reg <= field_rd(rd_op);
    e1_port <= rd_wport;
    e1_select <= rd_op[18:3];
    e1_cond <= rd_op[27:26];
    e1_target <= rd_op[7:0];
    e1_opa <= rd_opa;
    e1_opb <= rd_opb;
  end

  // lane permute
  logic [7:0][15:0] lanes;
  logic [3:0][15:0] permuted;

  assign lanes = {e1_opb, e1_opa};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (e1_select[4*j+3]) begin
        permuted[j] = '0;
      end else begin
        permuted[j] = lanes[e1_select[4*j+:3]];
      end
    end
  end

  // branch condition on lane 0 of ra
  logic taken;

  always_comb begin
    case (e1_cond)
      COND_NONZERO:  taken = |e1_opa[15:0];
      COND_ZERO:     taken = ~|e1_opa[15:0];
      COND_NEGATIVE: taken = e1_opa[15];
      default:       taken = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
    end else begin
      br_valid <= e1_branch;
    end
  end

  always_ff @(posedge clk) begin
    br_taken <= taken;
    br_thread <= e1_thread;
    br_target <= e1_target;
  end

  // delay to write-back
  logic        e2_valid;
  logic        e3_valid;
  logic [2:0]  e2_thread;
  logic [2:0]  e3_thread;
  logic [2:0]  e2_reg;
  logic [2:0]  e3_reg;
  logic        e2_port;
  logic        e3_port;
  logic [63:0] e2_data;
  logic [63:0] e3_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      e2_valid <= e1_shuf;
      e3_valid <= e2_valid;
      wb_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_thread <= e1_thread;
    e2_reg <= e1_reg;
    e2_port <= e1_port;
    e2_data <= permuted;
    e3_thread <= e2_thread;
    e3_reg <= e2_reg;
    e3_port <= e2_port;
    e3_data <= e2_data;
    wb_thread <= e3_thread;
    wb_reg <= e3_reg;
    wb_port <= e3_port;
    wb_data <= e3_data;
  end

  assign fwd_e3_data = e3_data;

endmodule
