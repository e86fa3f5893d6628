// saturation flag logic around the spare flops, wired into the routed base; inputs ending in _n take a register
// output (QN) or a tap that carries the complement, as ports.tsv lists
module hv_sat_eco (
  input  logic [1:0][3:0]  lane_not_positive,
  input  logic [1:0][3:0]  lane_negative,
  input  logic [1:0]       mac4_n,
  input  logic [1:0]       e2_mac_n,
  input  logic [1:0][3:0]  acc_write,
  input  logic [1:0]       low_not_positive_n,
  input  logic [1:0]       low_negative_n,
  input  logic [1:0]       high_not_positive_n,
  input  logic [1:0][1:0]  form_n,
  input  logic [1:0][31:0] acc_high_n,
  input  logic [1:0][3:0]  shift_n,
  input  logic [1:0]       wb_valid_n,
  input  logic [1:0][2:0]  wb_thread_n,
  input  logic [3:0]       launched,
  input  logic [3:0]       pick,
  input  logic             refusal_valid_n,
  input  logic             refusal_bit_n,
  input  logic             reset_n,
  input  logic [1:0][3:0]  e2_lane_clamped_n,
  input  logic [1:0][3:0]  e2_written_n,
  input  logic [1:0][1:0]  e3_clamped_n,
  input  logic [3:0]       sat_flag_n,
  output logic [1:0][3:0]  e2_lane_clamped_next,
  output logic [1:0][3:0]  e2_written_next,
  output logic [1:0][1:0]  e3_clamped_next,
  output logic [3:0]       sat_flag_next,
  output logic             message_valid_term,
  output logic             message_data_term
);

  logic [1:0]       e2_clamp;
  logic [1:0]       e3_clamp;
  logic [1:0]       form1;
  logic [1:0]       form12;
  logic [1:0]       high_negative;
  logic [1:0][3:0]  wb_select;
  logic [3:0]       sat_flag;
  logic             message_sat;

  for (genvar u = 0; u < 2; u++) begin : gen_unit
    logic signed [33:0] round;
    logic signed [33:0] value;
    logic [3:0]         shift;
    logic [1:0]         form;

    // four-lane clamps: a lane clamps positive where the tap of not-positive is low under MAC4
    for (genvar j = 0; j < 4; j++) begin : gen_lane
      assign e2_lane_clamped_next[u][j] = !e2_mac_n[u] && ((!mac4_n[u] && !lane_not_positive[u][j]) || lane_negative[u][j]);
    end
    assign e2_written_next[u] = acc_write[u];
    assign e2_clamp[u] = !(&e2_lane_clamped_n[u]);
    assign e3_clamp[u] = !(&e3_clamped_n[u]);

    // output clamps: low output and high positive from taps, high negative rebuilt from the registers
    assign shift = ~shift_n[u];
    assign form = ~form_n[u];
    assign form1[u] = form == 2'd1;
    assign form12[u] = form == 2'd1 || form == 2'd2;
    assign round = (34'sd1 <<< shift) >>> 1;
    assign value = (34'($signed(~acc_high_n[u])) + round) >>> shift;
    assign high_negative[u] = value[33] && !(&value[32:15]);
    assign e3_clamped_next[u][0] = (form12[u] && low_not_positive_n[u]) || !low_negative_n[u];
    assign e3_clamped_next[u][1] = (form1[u] && high_not_positive_n[u]) || (form1[u] && high_negative[u]);

    for (genvar t = 0; t < 4; t++) begin : gen_thread
      assign wb_select[u][t] = !wb_valid_n[u] && ~wb_thread_n[u] == 3'(t);
    end
  end

  // flags, set over clear
  assign sat_flag = ~sat_flag_n;

  for (genvar t = 0; t < 4; t++) begin : gen_flag
    assign sat_flag_next[t] = reset_n && ((sat_flag[t] && !launched[t])
                              || (e2_clamp[0] && !e2_written_n[0][t]) || (e2_clamp[1] && !e2_written_n[1][t])
                              || (e3_clamp[0] && wb_select[0][t]) || (e3_clamp[1] && wb_select[1][t]));
  end

  // the load term of the message register ANDs both, which gives the flag of the picked thread or the valid
  // refusal's bit 3, because no thread is picked while a refusal is valid
  assign message_sat = |(pick & sat_flag);
  assign message_valid_term = !refusal_valid_n || message_sat;
  assign message_data_term = !refusal_bit_n || message_sat;

endmodule
