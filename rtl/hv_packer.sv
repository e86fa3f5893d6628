module hv_packer
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [THREADS-1:0]            head_valid,
  input  logic [THREADS-1:0][3:0]       head_pend,
  input  logic [THREADS-1:0][3:0][7:0]  head_reads,
  input  logic [THREADS-1:0][3:0][7:0]  head_writes,
  input  logic [THREADS-1:0][3:0][3:0]  head_order,
  input  logic [THREADS-1:0][3:0][31:0] head_op,
  input  logic [THREADS-1:0][2:0][1:0]  head_rport_a,
  input  logic [THREADS-1:0][3:0][1:0]  head_rport_b,
  input  logic [THREADS-1:0][3:0]       head_wport,
  input  logic [THREADS-1:0][3:0][2:0]  head_rsel,
  input  logic [THREADS-1:0][2:0][2:0]  head_fwd_a,
  input  logic [THREADS-1:0][3:0][2:0]  head_fwd_b,
  input  logic [THREADS-1:0]            next_valid,
  input  logic [THREADS-1:0][3:0]       next_has,
  input  logic [THREADS-1:0][3:0][7:0]  next_reads,
  input  logic [THREADS-1:0][3:0]       next_free,
  input  logic [THREADS-1:0][2:0][2:0]  next_fwd_a,
  input  logic [THREADS-1:0][3:0][2:0]  next_fwd_b,
  input  logic [THREADS-1:0][7:0]       busy_late,
  input  logic                          ls_hold,

  output logic [THREADS-1:0][3:0]       issue,

  output logic [3:0]                    iw_valid,
  output logic [3:0][2:0]               iw_thread,
  output logic [3:0][31:0]              iw_op,
  output logic [2:0][1:0]               iw_rport_a,
  output logic [3:0][1:0]               iw_rport_b,
  output logic [3:0]                    iw_wport,
  output logic [2:0][2:0]               iw_fwd_a,
  output logic [3:0][2:0]               iw_fwd_b,
  output logic [THREADS-1:0][3:0][2:0]  iw_rsel,
  output logic [2:0]                    ops_count
);

  // readiness for the next cycle, and the rank
  logic [THREADS-1:0]              whole_q;
  logic [THREADS-1:0][3:0]         fill_q;
  logic [THREADS-1:0][3:0]         pend_q;
  logic [THREADS-1:0][2:0][2:0]    fwd_a_q;
  logic [THREADS-1:0][3:0][2:0]    fwd_b_q;
  logic [THREADS-1:0][THREADS-1:0] above_q;
  logic [2:0]                      top_q;

  // slot fill
  logic [THREADS-1:0]              whole_ready;
  logic [THREADS-1:0]              winner;
  logic [3:0][THREADS-1:0]         fill_ready;
  logic [3:0][THREADS-1:0]         fill_first;
  logic [3:0]                      winner_slot;
  logic [3:0][THREADS-1:0]         slot_thread;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      whole_ready[t] = whole_q[t] && !(ls_hold && pend_q[t][SLOT_LS]);
      for (int s = 0; s < 4; s++) begin
        fill_ready[s][t] = fill_q[t][s];
      end
    end
    fill_ready[SLOT_LS] = fill_ready[SLOT_LS] & {THREADS{!ls_hold}};

    for (int t = 0; t < THREADS; t++) begin
      winner[t] = whole_ready[t] && (whole_ready & above_q[t]) == '0;
      for (int s = 0; s < 4; s++) begin
        fill_first[s][t] = fill_ready[s][t] && (fill_ready[s] & above_q[t]) == '0;
      end
    end

    for (int s = 0; s < 4; s++) begin
      winner_slot[s] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        winner_slot[s] = winner_slot[s] | (winner[t] & pend_q[t][s]);
      end
      for (int t = 0; t < THREADS; t++) begin
        slot_thread[s][t] = (winner[t] & pend_q[t][s]) | (!winner_slot[s] & fill_first[s][t]);
        issue[t][s] = slot_thread[s][t];
      end
    end
  end

  // issue word
  logic [3:0][2:0]  thread_d;
  logic [3:0][31:0] op_d;
  logic [2:0][1:0]  rport_a_d;
  logic [3:0][1:0]  rport_b_d;
  logic [3:0]       wport_d;
  logic [2:0][2:0]  fwd_a_d;
  logic [3:0][2:0]  fwd_b_d;

  always_comb begin
    thread_d = '0;
    op_d = '0;
    rport_a_d = '0;
    rport_b_d = '0;
    wport_d = '0;
    fwd_a_d = '0;
    fwd_b_d = '0;
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < THREADS; t++) begin
        thread_d[s] = thread_d[s] | ({3{slot_thread[s][t]}} & 3'(t));
        op_d[s] = op_d[s] | ({32{slot_thread[s][t]}} & head_op[t][s]);
        rport_b_d[s] = rport_b_d[s] | ({2{slot_thread[s][t]}} & head_rport_b[t][s]);
        wport_d[s] = wport_d[s] | (slot_thread[s][t] & head_wport[t][s]);
        fwd_b_d[s] = fwd_b_d[s] | ({3{slot_thread[s][t]}} & fwd_b_q[t][s]);
      end
    end
    for (int s = 0; s < 3; s++) begin
      for (int t = 0; t < THREADS; t++) begin
        rport_a_d[s] = rport_a_d[s] | ({2{slot_thread[s][t]}} & head_rport_a[t][s]);
        fwd_a_d[s] = fwd_a_d[s] | ({3{slot_thread[s][t]}} & fwd_a_q[t][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iw_valid <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        iw_valid[s] <= slot_thread[s] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    iw_thread <= thread_d;
    iw_op <= op_d;
    iw_rport_a <= rport_a_d;
    iw_rport_b <= rport_b_d;
    iw_wport <= wport_d;
    iw_fwd_a <= fwd_a_d;
    iw_fwd_b <= fwd_b_d;
    iw_rsel <= head_rsel;
  end

  // counted operations
  always_comb begin
    ops_count = 3'(iw_valid[SLOT_MAC0]) + 3'(iw_valid[SLOT_MAC1]);
    if (iw_valid[SLOT_SHUF] && opcode(iw_op[SLOT_SHUF]) == OP_SHUF) begin
      ops_count = ops_count + 3'd1;
    end
    if (iw_valid[SLOT_LS] && opcode(iw_op[SLOT_LS]) != OP_SETA) begin
      ops_count = ops_count + 3'd1;
    end
  end

  // readiness of the remaining head and of the next bundle
  logic [THREADS-1:0][3:0] base_head;
  logic [THREADS-1:0][3:0] base_next;
  logic [THREADS-1:0][3:0] left;
  logic [THREADS-1:0]      complete;
  logic [THREADS-1:0]      whole_head;
  logic [THREADS-1:0]      whole_next;
  logic [THREADS-1:0][3:0] fill_head;
  logic [THREADS-1:0][7:0] busy_next;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      busy_next[t] = busy_late[t];
      for (int s = 0; s < 4; s++) begin
        if (head_pend[t][s]) begin
          busy_next[t] = busy_next[t] | head_writes[t][s];
        end
      end
      for (int s = 0; s < 4; s++) begin
        base_head[t][s] = head_pend[t][s] && (head_reads[t][s] & busy_late[t]) == 8'b0;
        base_next[t][s] = next_has[t][s] && (next_reads[t][s] & busy_next[t]) == 8'b0;
      end

      left[t] = head_pend[t] & ~issue[t];
      complete[t] = head_valid[t] && left[t] == 4'b0;
      whole_head[t] = (~left[t] | base_head[t]) == 4'b1111;
      whole_next[t] = next_valid[t] && (~next_has[t] | base_next[t]) == 4'b1111;
      for (int s = 0; s < 4; s++) begin
        fill_head[t][s] = base_head[t][s] && !issue[t][s] && (head_order[t][s] & left[t]) == 4'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whole_q <= '0;
      fill_q <= '0;
      pend_q <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (!head_valid[t]) begin
          whole_q[t] <= 1'b0;
          fill_q[t] <= 4'b0;
          pend_q[t] <= 4'b0;
        end else if (complete[t]) begin
          whole_q[t] <= whole_next[t];
          fill_q[t] <= base_next[t] & next_free[t];
          pend_q[t] <= next_has[t];
        end else begin
          whole_q[t] <= whole_head[t];
          fill_q[t] <= fill_head[t];
          pend_q[t] <= left[t];
        end
      end
    end
  end

  // operand sources, meaningful only where the operation is ready
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      fwd_a_q[t] <= complete[t] ? next_fwd_a[t] : head_fwd_a[t];
      fwd_b_q[t] <= complete[t] ? next_fwd_b[t] : head_fwd_b[t];
    end
  end

  // rotating rank: top_q ranks first, then top_q + 1 and so on
  logic [2:0]                      top_next;
  logic [THREADS-1:0][THREADS-1:0] above_next;

  always_comb begin
    top_next = top_q == 3'(THREADS - 1) ? 3'd0 : top_q + 3'd1;
    for (int t = 0; t < THREADS; t++) begin
      for (int u = 0; u < THREADS; u++) begin
        if ((3'(t) >= top_next) == (3'(u) >= top_next)) begin
          above_next[t][u] = u < t;
        end else begin
          above_next[t][u] = 3'(u) >= top_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_q <= 3'd0;
      for (int t = 0; t < THREADS; t++) begin
        for (int u = 0; u < THREADS; u++) begin
          above_q[t][u] <= u < t;
        end
      end
    end else begin
      top_q <= top_next;
      above_q <= above_next;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        assert (!whole_q[t] || pend_q[t] == head_pend[t]);
        assert ((fill_q[t] & ~head_pend[t]) == 4'b0);
      end
    end
  end

endmodule
