module hv_mac
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic [THREADS-1:0] sat_set
);

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (!value[33] && |value[32:15]) begin
      return 16'h7fff;
    end else if (value[33] && !(&value[32:15])) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic overflows(input logic signed [33:0] value);
    return (!value[33] && |value[32:15]) || (value[33] && !(&value[32:15]));
  endfunction

  function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [THREADS-1:0][63:0] delay;
  logic [THREADS-1:0][63:0] acc;

  logic             e1_mac;
  logic             e1_mac4;
  logic             e1_delay_write;
  logic             e1_zero;
  logic [1:0]       e1_form;
  logic [3:0]       e1_shift;
  logic [2:0]       e1_reg;
  logic             e1_port;
  logic [2:0]       e1_thread;
  logic             e1_coef_high;
  logic             e1_coef_low;
  logic             e1_negate;
  logic [3:0][3:0]  e1_rb_pick;
  logic [3:0][15:0] e1_delay_lane;
  logic [63:0]      e1_opa;
  logic [63:0]      e1_opb;

  // decode in RD
  logic [3:0]      rd_code;
  logic            rd_mac;
  logic            rd_macd;
  logic [2:0]      rd_offset;
  logic [3:0][2:0] rd_lane;

  assign rd_code = opcode(rd_op);
  assign rd_mac = rd_valid && (rd_code == OP_MAC4 || rd_code == OP_MACP || rd_code == OP_MACD);
  assign rd_macd = rd_code == OP_MACD;
  assign rd_offset = rd_op[18:16];

  // window lane of each multiplier: w[0..3], or w[0], w[1], w[1], w[2] for MACD
  assign rd_lane[0] = rd_offset;
  assign rd_lane[1] = rd_offset + 3'd1;
  assign rd_lane[2] = rd_offset + (rd_macd ? 3'd1 : 3'd2);
  assign rd_lane[3] = rd_offset + (rd_macd ? 3'd2 : 3'd3);

  // delay register of the thread, bypassing the E1 update
  logic             delay_bypass;
  logic [63:0]      rd_delay;
  logic [3:0][3:0]  rd_rb_pick;
  logic [3:0][15:0] rd_delay_lane;

  assign delay_bypass = e1_mac && e1_delay_write && e1_thread == rd_thread;

  always_comb begin
    rd_delay = '0;
    for (int t = 0; t < THREADS; t++) begin
      rd_delay = rd_delay | ({64{rd_thread == 3'(t)}} & delay[t]);
    end
    if (delay_bypass) begin
      rd_delay = e1_opb;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (rd_lane[m][2]) begin
        rd_rb_pick[m] = 4'b0001 << rd_lane[m][1:0];
        rd_delay_lane[m] = '0;
      end else begin
        rd_rb_pick[m] = '0;
        rd_delay_lane[m] = rd_delay[16*rd_lane[m][1:0]+:16];
      end
    end
  end

  // unit input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_mac <= 1'b0;
    end else begin
      e1_mac <= rd_mac;
    end
  end

  // every data register below is clocked only when its stage takes an operation
  logic e1_clock;

  hv_clock_gate u_e1_clock_gate (
    .clk         (clk),
    .enable      (rd_mac),
    .test_enable (scan_en),
    .gclk        (e1_clock)
  );

  always_ff @(posedge e1_clock) begin
    e1_mac4 <= rd_code == OP_MAC4;
    e1_delay_write <= rd_op[15];
    e1_zero <= rd_op[14];
    e1_form <= rd_op[13:12];
    e1_shift <= rd_op[11:8];
    e1_reg <= field_rd(rd_op);
    e1_port <= rd_wport;
    e1_thread <= rd_thread;
    e1_coef_high <= rd_macd && rd_op[7];
    e1_coef_low <= rd_macd && !rd_op[7];
    e1_negate <= rd_macd && rd_op[6];
    e1_rb_pick <= rd_rb_pick;
    e1_delay_lane <= rd_delay_lane;
    e1_opa <= rd_opa;
    e1_opb <= rd_opb;
  end

  // window and coefficients
  logic [3:0][15:0] rb_lane;
  logic [3:0][15:0] a_lane;
  logic [3:0][15:0] data;
  logic [3:0][15:0] coef;

  assign rb_lane = e1_opb;
  assign a_lane = e1_opa;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      data[m] = e1_delay_lane[m];
      for (int k = 0; k < 4; k++) begin
        data[m] = data[m] | ({16{e1_rb_pick[m][k]}} & rb_lane[k]);
      end
    end
  end

  assign coef[0] = e1_coef_high ? a_lane[2] : a_lane[0];
  assign coef[1] = e1_coef_high ? a_lane[3] : a_lane[1];
  assign coef[2] = e1_coef_low ? a_lane[0] : a_lane[2];
  assign coef[3] = e1_coef_low ? a_lane[1] : a_lane[3];

  // radix-4 Booth digits of the coefficients
  logic [3:0][16:0] coef_bits;
  logic [3:0][7:0]  digit_one;
  logic [3:0][7:0]  digit_two;
  logic [3:0][7:0]  digit_neg;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      coef_bits[m] = {coef[m], 1'b0};
      for (int i = 0; i < 8; i++) begin
        digit_one[m][i] = coef_bits[m][2*i+1] ^ coef_bits[m][2*i];
        digit_two[m][i] = (coef_bits[m][2*i+2] ^ coef_bits[m][2*i+1]) && !digit_one[m][i];
        digit_neg[m][i] = coef_bits[m][2*i+2];
      end
    end
  end

  // partial product rows
  // each row carries its inverted sign bit and the sign extensions fold into -(2^16 + 2^18 + ... + 2^30),
  // whose zero low half takes the increments of the negative digits
  localparam logic [31:0] SIGN_FOLD = 32'haaab_0000;

  logic [3:0][8:0][31:0] row;
  logic [16:0]           multiple;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row[m][8] = SIGN_FOLD;
      for (int i = 0; i < 8; i++) begin
        multiple = ({17{digit_one[m][i]}} & {data[m][15], data[m]}) | ({17{digit_two[m][i]}} & {data[m], 1'b0});
        multiple = multiple ^ {17{digit_neg[m][i]}};
        row[m][i] = 32'({!multiple[16], multiple[15:0]}) << (2 * i);
        row[m][8][2*i] = digit_neg[m][i];
      end
    end
  end

  // compressor tree, nine rows to two
  logic [3:0][5:0][31:0] tree6;
  logic [3:0][3:0][31:0] tree4;
  logic [3:0][2:0][31:0] tree3;
  logic [3:0][31:0]      product_sum;
  logic [3:0][31:0]      product_carry;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int g = 0; g < 3; g++) begin
        tree6[m][2*g] = csa_sum(row[m][3*g], row[m][3*g+1], row[m][3*g+2]);
        tree6[m][2*g+1] = csa_carry(row[m][3*g], row[m][3*g+1], row[m][3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        tree4[m][2*g] = csa_sum(tree6[m][3*g], tree6[m][3*g+1], tree6[m][3*g+2]);
        tree4[m][2*g+1] = csa_carry(tree6[m][3*g], tree6[m][3*g+1], tree6[m][3*g+2]);
      end
      tree3[m][0] = csa_sum(tree4[m][0], tree4[m][1], tree4[m][2]);
      tree3[m][1] = csa_carry(tree4[m][0], tree4[m][1], tree4[m][2]);
      tree3[m][2] = tree4[m][3];
      product_sum[m] = csa_sum(tree3[m][0], tree3[m][1], tree3[m][2]);
      product_carry[m] = csa_carry(tree3[m][0], tree3[m][1], tree3[m][2]);
    end
  end

  // delay register update
  for (genvar t = 0; t < THREADS; t++) begin : gen_delay
    logic        gclk;
    logic [63:0] value;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((e1_mac && e1_delay_write && e1_thread == 3'(t)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= e1_opb;
      end
    end

    assign delay[t] = value;
  end

  // E2 registers
  logic               e2_mac;
  logic               e2_mac4;
  logic               e2_negate;
  logic [1:0]         e2_form;
  logic [3:0]         e2_shift;
  logic [2:0]         e2_reg;
  logic               e2_port;
  logic [2:0]         e2_thread;
  logic [THREADS-1:0] e2_acc_pick;
  logic [3:0][31:0]   e2_sum;
  logic [3:0][27:0]   e2_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_mac <= 1'b0;
    end else begin
      e2_mac <= e1_mac;
    end
  end

  logic e2_clock;

  hv_clock_gate u_e2_clock_gate (
    .clk         (clk),
    .enable      (e1_mac),
    .test_enable (scan_en),
    .gclk        (e2_clock)
  );

  always_ff @(posedge e2_clock) begin
    e2_mac4 <= e1_mac4;
    e2_negate <= e1_negate;
    e2_form <= e1_form;
    e2_shift <= e1_shift;
    e2_reg <= e1_reg;
    e2_port <= e1_port;
    e2_thread <= e1_thread;
    e2_sum <= product_sum;
    for (int t = 0; t < THREADS; t++) begin
      e2_acc_pick[t] <= e1_thread == 3'(t) && !e1_zero;
    end
  end

  // carry bits 0, 1, 3 and 5 are not registered because at most one input of their columns can be set
  always_ff @(posedge e2_clock) begin
    for (int m = 0; m < 4; m++) begin
      e2_carry[m] <= {product_carry[m][31:6], product_carry[m][4], product_carry[m][2]};
    end
  end

  // accumulate
  logic [3:0][31:0]      carry;
  logic [63:0]           acc_old;
  logic [3:0][31:0]      lane_addend;
  logic [3:0][31:0]      lane_total;
  logic [3:0][15:0]      lane_new;
  logic [1:0][31:0]      invert;
  logic [1:0][31:0]      pair_addend;
  logic [1:0][5:0][31:0] pair_tree;
  logic [1:0][31:0]      pair_new;
  logic [63:0]           acc_new;

  // carry vectors
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      carry[m] = {e2_carry[m][27:2], 1'b0, e2_carry[m][1], 1'b0, e2_carry[m][0], 2'b00};
    end
  end

  always_comb begin
    acc_old = '0;
    for (int t = 0; t < THREADS; t++) begin
      acc_old = acc_old | ({64{e2_acc_pick[t]}} & acc[t]);
    end
  end

  // MAC4 lane enters at bit 15, so the shift is taken on the complete sum, which fits in 32 bits
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_addend[j] = {acc_old[16*j+15], acc_old[16*j+:16], 15'd0};
      lane_total[j] = csa_sum(e2_sum[j], carry[j], lane_addend[j]) + csa_carry(e2_sum[j], carry[j], lane_addend[j]);
      lane_new[j] = saturate(34'($signed(lane_total[j][31:15])));
    end
  end

  // MACD with N subtracts as ~(~acc + products) to keep the adder of the other forms
  assign invert[0] = '0;
  assign invert[1] = {32{e2_negate}};

  // pair sums, accumulator in the last level
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pair_addend[k] = invert[k] ^ acc_old[32*k+:32];
      pair_tree[k][0] = csa_sum(e2_sum[2*k], carry[2*k], e2_sum[2*k+1]);
      pair_tree[k][1] = csa_carry(e2_sum[2*k], carry[2*k], e2_sum[2*k+1]);
      pair_tree[k][2] = csa_sum(pair_tree[k][0], pair_tree[k][1], carry[2*k+1]);
      pair_tree[k][3] = csa_carry(pair_tree[k][0], pair_tree[k][1], carry[2*k+1]);
      pair_tree[k][4] = csa_sum(pair_tree[k][2], pair_tree[k][3], pair_addend[k]);
      pair_tree[k][5] = csa_carry(pair_tree[k][2], pair_tree[k][3], pair_addend[k]);
      pair_new[k] = invert[k] ^ (pair_tree[k][4] + pair_tree[k][5]);
    end
  end

  assign acc_new = e2_mac4 ? lane_new : pair_new;

  for (genvar t = 0; t < THREADS; t++) begin : gen_acc
    logic        gclk;
    logic [63:0] value;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((e2_mac && e2_thread == 3'(t)) || !rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= acc_new;
      end
    end

    assign acc[t] = value;
  end

  // four-lane clamps, each registered beside its lane, and the thread of the accumulate beside them
  logic [3:0]         lane_clamp;
  logic [3:0]         e2_lane_clamped;
  logic [THREADS-1:0] e2_written;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_clamp[j] = overflows(34'($signed(lane_total[j][31:15])));
    end
  end

  always_ff @(posedge clk) begin
    e2_lane_clamped <= {4{e2_mac && e2_mac4}} & lane_clamp;
    for (int t = 0; t < THREADS; t++) begin
      e2_written[t] <= e2_mac && e2_thread == 3'(t);
    end
  end

  // E3 registers
  logic        e3_valid;
  logic [1:0]  e3_form;
  logic [3:0]  e3_shift;
  logic [2:0]  e3_reg;
  logic        e3_port;
  logic [2:0]  e3_thread;
  logic [63:0] e3_acc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_mac && e2_form != 2'd0;
    end
  end

  logic e3_clock;

  hv_clock_gate u_e3_clock_gate (
    .clk         (clk),
    .enable      (e2_mac && e2_form != 2'd0),
    .test_enable (scan_en),
    .gclk        (e3_clock)
  );

  always_ff @(posedge e3_clock) begin
    e3_form <= e2_form;
    e3_shift <= e2_shift;
    e3_reg <= e2_reg;
    e3_port <= e2_port;
    e3_thread <= e2_thread;
    e3_acc <= acc_new;
  end

  // round, shift and saturate
  logic signed [33:0] round;
  logic signed [33:0] high_term;
  logic signed [33:0] sum_low;
  logic signed [33:0] sum_high;
  logic [15:0]        result_low;
  logic [15:0]        result_high;
  logic [63:0]        result;

  // rounding constant, zero for no shift
  assign round = (34'sd1 <<< e3_shift) >>> 1;

  assign high_term = 34'($signed(e3_acc[63:32]));
  assign sum_low = 34'($signed(e3_acc[31:0])) + (e3_form == 2'd2 ? high_term : 34'sd0) + round;
  assign sum_high = high_term + round;
  assign result_low = saturate(sum_low >>> e3_shift);
  assign result_high = saturate(sum_high >>> e3_shift);

  // output clamps of the rounding forms, low and high, registered beside wb_data and taken with the WB thread
  logic       clamp_low;
  logic       clamp_high;
  logic [1:0] e3_clamped;

  assign clamp_low = overflows(sum_low >>> e3_shift);
  assign clamp_high = overflows(sum_high >>> e3_shift);

  always_ff @(posedge clk) begin
    e3_clamped[0] <= (e3_form == 2'd1 || e3_form == 2'd2) && clamp_low;
    e3_clamped[1] <= e3_form == 2'd1 && clamp_high;
  end

  always_comb begin
    case (e3_form)
      2'd1:    result = {32'd0, result_high, result_low};
      2'd2:    result = {48'd0, result_low};
      default: result = e3_acc;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= e3_valid;
    end
  end

  logic wb_clock;

  hv_clock_gate u_wb_clock_gate (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gclk        (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    wb_thread <= e3_thread;
    wb_reg <= e3_reg;
    wb_port <= e3_port;
    wb_data <= result;
  end

  for (genvar t = 0; t < THREADS; t++) begin : gen_sat
    assign sat_set[t] = (|e2_lane_clamped && e2_written[t]) || (|e3_clamped && wb_valid && wb_thread == 3'(t));
  end

endmodule
