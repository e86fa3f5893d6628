module hv_thread
  import hv_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             fetch_req,
  output logic [7:0]       fetch_pc,
  input  logic             fetch_grant,
  input  logic [127:0]     fetch_bundle,

  input  logic             launch_valid,
  input  logic [2:0]       launch_thread,
  input  logic [7:0]       launch_pc,

  input  logic             br_valid,
  input  logic             br_taken,
  input  logic [2:0]       br_thread,
  input  logic [7:0]       br_target,

  input  logic [3:0]       issue,
  output logic             head_valid,
  output logic [3:0]       head_pend,
  output logic [3:0][7:0]  head_reads,
  output logic [3:0][7:0]  head_writes,
  output logic [3:0][3:0]  head_order,
  output logic [3:0][31:0] head_op,
  output logic [2:0][1:0]  head_rport_a,
  output logic [3:0][1:0]  head_rport_b,
  output logic [3:0]       head_wport,
  output logic [3:0][2:0]  head_rsel,
  output logic [2:0][2:0]  head_fwd_a,
  output logic [3:0][2:0]  head_fwd_b,
  output logic             next_valid,
  output logic [3:0]       next_has,
  output logic [3:0][7:0]  next_reads,
  output logic [3:0]       next_free,
  output logic [2:0][2:0]  next_fwd_a,
  output logic [3:0][2:0]  next_fwd_b,
  output logic [7:0]       busy_late,

  output logic [1:0]       thread_state,
  output logic             retire_req,
  output logic [3:0]       retire_status,
  output logic [7:0]       retire_pc,
  input  logic             retire_taken,
  output logic             thread_error
);

  typedef struct packed {
    logic [7:0] pc;
    logic       loop_on;
    logic [7:0] loop_start;
    logic [7:0] loop_end;
    logic [9:0] loop_count;
  } fetch_state_t;

  typedef struct packed {
    logic [7:0]       pc;
    logic             error;
    logic             is_end;
    logic [3:0]       has;
    logic [3:0][31:0] op;
    logic [3:0][7:0]  reads;
    logic [3:0][7:0]  writes;
    logic [3:0][3:0]  order;
    logic [2:0][1:0]  rport_a;
    logic [3:0][1:0]  rport_b;
    logic [3:0]       wport;
    logic [3:0][2:0]  rsel;
  } entry_t;

  // fetch state after the bundle at s.pc
  function automatic fetch_state_t advance(input fetch_state_t s);
    fetch_state_t n;
    n = s;
    n.pc = s.pc + 8'd1;
    if (s.loop_on && s.pc == s.loop_end) begin
      if (s.loop_count > 10'd1) begin
        n.pc = s.loop_start;
        n.loop_count = s.loop_count - 10'd1;
      end else begin
        n.loop_on = 1'b0;
      end
    end
    return n;
  endfunction

  function automatic logic [7:0] onehot(input logic [2:0] r);
    return 8'd1 << r;
  endfunction

  logic [1:0]      state;
  logic            running;
  logic            launch_hit;
  logic            branch_hit;

  fetch_state_t    fetch_state;
  fetch_state_t    f2_after;
  logic [7:0]      f2_pc;
  logic            f2_busy;
  logic            f2_drop;
  logic            fetch_stop;

  entry_t          entry [2];
  logic [1:0]      count;
  logic            head;
  logic [3:0]      issued;

  logic [7:0][2:0] write_age;
  logic [7:0][1:0] write_kind;
  logic [2:0]      drain;

  assign running = state == THREAD_RUNNING;
  assign launch_hit = launch_valid && launch_thread == 3'(INDEX) && state == THREAD_IDLE;
  assign branch_hit = br_valid && br_thread == 3'(INDEX);

  // fetch request; a resolved branch restarts fetch in the cycle it is seen
  fetch_state_t fetch_now;

  always_comb begin
    fetch_now = fetch_state;
    if (branch_hit && br_taken) begin
      fetch_now.pc = br_target;
    end
  end

  assign fetch_req = running && (!fetch_stop || branch_hit) && (2'(count) + 2'(f2_busy)) < 2'd2;
  assign fetch_pc = fetch_now.pc;

  // predecode
  logic [3:0][31:0] decode_op;
  logic [3:0][3:0]  decode_code;
  logic [3:0]       decode_has;
  logic [3:0][7:0]  decode_read_a;
  logic [3:0][7:0]  decode_read_b;
  logic [3:0][7:0]  decode_reads;
  logic [3:0][7:0]  decode_writes;
  logic [3:0]       decode_writer;
  logic [7:0]       decode_read_set;
  logic [3:0][1:0]  decode_pair_count;
  logic [7:0][1:0]  decode_rank;
  logic [3:0]       decode_read_count;
  logic [2:0]       decode_write_count;
  logic             decode_write_clash;
  logic [3:0][3:0]  decode_order;
  logic [2:0][1:0]  decode_rport_a;
  logic [3:0][1:0]  decode_rport_b;
  logic [3:0]       decode_wport;
  logic [3:0][2:0]  decode_rsel;
  logic             decode_br;
  logic             decode_end;
  logic             decode_loop;
  logic [9:0]       decode_loop_count;
  logic [7:0]       decode_loop_end;
  logic [7:0]       decode_next_pc;
  logic             decode_loop_bad;
  logic             decode_ldw_odd;
  logic             decode_code_bad;
  logic             decode_error;

  always_comb begin
    decode_op = fetch_bundle;
    for (int s = 0; s < 4; s++) begin
      decode_code[s] = opcode(decode_op[s]);
    end

    // slot kinds
    decode_has = 4'b0;
    decode_read_a = '0;
    decode_read_b = '0;
    decode_writes = '0;
    decode_code_bad = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (decode_code[s] == OP_MAC4 || decode_code[s] == OP_MACP || decode_code[s] == OP_MACD) begin
        decode_has[s] = 1'b1;
        decode_read_a[s] = onehot(field_ra(decode_op[s]));
        decode_read_b[s] = onehot(field_rb(decode_op[s]));
        if (decode_op[s][13:12] != 2'd0) begin
          decode_writes[s] = onehot(field_rd(decode_op[s]));
        end
      end else if (decode_code[s] != OP_MAC_NOP) begin
        decode_code_bad = 1'b1;
      end
    end

    decode_br = decode_code[SLOT_SHUF] == OP_BR;
    decode_end = decode_code[SLOT_SHUF] == OP_END;
    decode_loop = decode_code[SLOT_SHUF] == OP_LOOP;
    if (decode_code[SLOT_SHUF] == OP_SHUF) begin
      decode_has[SLOT_SHUF] = 1'b1;
      decode_read_a[SLOT_SHUF] = onehot(field_ra(decode_op[SLOT_SHUF]));
      decode_read_b[SLOT_SHUF] = onehot(field_rb(decode_op[SLOT_SHUF]));
      decode_writes[SLOT_SHUF] = onehot(field_rd(decode_op[SLOT_SHUF]));
    end else if (decode_br) begin
      decode_has[SLOT_SHUF] = 1'b1;
      if (decode_op[SLOT_SHUF][27:26] != COND_ALWAYS) begin
        decode_read_a[SLOT_SHUF] = onehot(field_ra(decode_op[SLOT_SHUF]));
      end
    end else if (decode_end) begin
      decode_has[SLOT_SHUF] = 1'b1;
    end else if (!decode_loop && decode_code[SLOT_SHUF] != OP_SHF_NOP) begin
      decode_code_bad = 1'b1;
    end

    decode_ldw_odd = 1'b0;
    case (decode_code[SLOT_LS])
      OP_LS_NOP: begin
      end
      OP_LD: begin
        decode_has[SLOT_LS] = 1'b1;
        decode_writes[SLOT_LS] = onehot(field_rd(decode_op[SLOT_LS]));
      end
      OP_LDW: begin
        decode_has[SLOT_LS] = 1'b1;
        decode_writes[SLOT_LS] = onehot(field_rd(decode_op[SLOT_LS])) | onehot(field_rd(decode_op[SLOT_LS]) | 3'd1);
        decode_ldw_odd = decode_op[SLOT_LS][25];
      end
      OP_ST: begin
        decode_has[SLOT_LS] = 1'b1;
        decode_read_b[SLOT_LS] = onehot(field_rs(decode_op[SLOT_LS]));
      end
      OP_SETA: begin
        decode_has[SLOT_LS] = 1'b1;
      end
      default: begin
        decode_code_bad = 1'b1;
      end
    endcase

    // loop set-up
    decode_loop_count = decode_op[SLOT_SHUF][27:18];
    decode_loop_end = decode_op[SLOT_SHUF][7:0];
    decode_next_pc = f2_pc + 8'd1;
    decode_loop_bad = decode_loop && (decode_loop_count == 10'd0 || decode_loop_end < decode_next_pc);

    // register sets and counts
    decode_read_set = 8'b0;
    for (int s = 0; s < 4; s++) begin
      decode_reads[s] = decode_read_a[s] | decode_read_b[s];
      decode_read_set = decode_read_set | decode_reads[s];
      decode_writer[s] = decode_writes[s] != 8'b0;
    end
    for (int k = 0; k < 4; k++) begin
      decode_pair_count[k] = 2'(decode_read_set[2 * k]) + 2'(decode_read_set[2 * k + 1]);
    end
    decode_read_count = 4'(decode_pair_count[0]) + 4'(decode_pair_count[1]) + 4'(decode_pair_count[2]) + 4'(decode_pair_count[3]);
    decode_write_count = 3'(decode_writer[0]) + 3'(decode_writer[1]) + 3'(decode_writer[2]) + 3'(decode_writer[SLOT_LS]) + 3'(decode_code[SLOT_LS] == OP_LDW);
    decode_write_clash = 1'b0;
    for (int s = 0; s < 4; s++) begin
      for (int j = s + 1; j < 4; j++) begin
        decode_write_clash = decode_write_clash | ((decode_writes[s] & decode_writes[j]) != 8'b0);
      end
    end
    decode_error = decode_code_bad || decode_loop_bad || decode_ldw_odd || decode_read_count > 4'd4 || decode_write_count > 3'd2 || decode_write_clash;

    // read ports in register order, summed from pair counts to keep the adders shallow.
    // two bits are enough because a legal bundle reads at most four registers.
    decode_rank[0] = 2'd0;
    decode_rank[1] = 2'(decode_read_set[0]);
    decode_rank[2] = decode_pair_count[0];
    decode_rank[3] = decode_pair_count[0] + 2'(decode_read_set[2]);
    decode_rank[4] = decode_pair_count[0] + decode_pair_count[1];
    decode_rank[5] = decode_rank[4] + 2'(decode_read_set[4]);
    decode_rank[6] = decode_rank[4] + decode_pair_count[2];
    decode_rank[7] = decode_rank[4] + decode_pair_count[2] + 2'(decode_read_set[6]);
    decode_rsel = '0;
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 8; r++) begin
        if (decode_read_set[r] && decode_rank[r] == 2'(p)) begin
          decode_rsel[p] = decode_rsel[p] | 3'(r);
        end
      end
    end
    for (int s = 0; s < 3; s++) begin
      decode_rport_a[s] = decode_rank[field_ra(decode_op[s])];
      decode_rport_b[s] = decode_rank[field_rb(decode_op[s])];
    end
    decode_rport_b[SLOT_LS] = decode_rank[field_rs(decode_op[SLOT_LS])];

    // write ports in slot order; ldw takes both
    decode_wport[0] = 1'b0;
    decode_wport[1] = decode_writer[0];
    decode_wport[2] = decode_writer[0] | decode_writer[1];
    decode_wport[3] = decode_writer[0] | decode_writer[1] | decode_writer[2];

    // bundle order
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        decode_order[s][j] = j != s && (decode_writes[s] & decode_reads[j]) != 8'b0;
      end
    end
    if (decode_end) begin
      decode_order[SLOT_SHUF] = decode_has & 4'b1011;
    end
  end

  // fetch stage two
  logic         f2_live;
  logic         f2_keep;
  logic         loop_apply;
  fetch_state_t loop_state;
  fetch_state_t loop_next;
  entry_t       f2_entry;

  assign f2_live = f2_busy && !f2_drop && running;
  // a bundle with no operation can only be illegal by an unknown opcode or its loop set-up
  assign f2_keep = f2_live && (decode_has != 4'b0 || decode_code_bad || decode_loop_bad);
  assign loop_apply = f2_live && decode_loop && !decode_loop_bad;

  // the new loop starts after the set-up bundle, but fetch goes on where the old loop sent it
  always_comb begin
    loop_state.pc = f2_after.pc;
    loop_state.loop_on = 1'b1;
    loop_state.loop_start = decode_next_pc;
    loop_state.loop_end = decode_loop_end;
    loop_state.loop_count = decode_loop_count;
    loop_next = advance(loop_state);
  end

  always_comb begin
    f2_entry.pc = f2_pc;
    f2_entry.error = decode_error;
    f2_entry.is_end = decode_end;
    f2_entry.has = decode_has;
    f2_entry.op = decode_op;
    f2_entry.reads = decode_reads;
    f2_entry.writes = decode_writes;
    f2_entry.order = decode_order;
    f2_entry.rport_a = decode_rport_a;
    f2_entry.rport_b = decode_rport_b;
    f2_entry.wport = decode_wport;
    f2_entry.rsel = decode_rsel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= '0;
      f2_after <= '0;
      f2_pc <= 8'd0;
      f2_busy <= 1'b0;
      f2_drop <= 1'b0;
      fetch_stop <= 1'b0;
    end else begin
      f2_busy <= fetch_grant;
      f2_drop <= 1'b0;
      if (fetch_grant) begin
        f2_pc <= fetch_now.pc;
        f2_after <= advance(fetch_now);
        fetch_state <= advance(fetch_now);
      end

      if (launch_hit) begin
        fetch_state <= '0;
        fetch_state.pc <= launch_pc;
        fetch_stop <= 1'b0;
      end else if (f2_live && (decode_br || decode_end)) begin
        fetch_state <= f2_after;
        fetch_stop <= 1'b1;
        f2_drop <= fetch_grant;
      end else if (loop_apply) begin
        if (fetch_grant) begin
          fetch_state <= loop_next;
          f2_after <= loop_next;
        end else begin
          fetch_state <= loop_state;
        end
      end else if (branch_hit) begin
        fetch_stop <= 1'b0;
        if (br_taken && !fetch_grant) begin
          fetch_state.pc <= br_target;
        end
      end
    end
  end

  // bundle queue
  entry_t           head_entry;
  logic             queued_error;
  logic [3:0]       queued_has;
  logic [3:0][7:0]  queued_reads;
  logic [3:0][3:0]  queued_order;
  logic [3:0][31:0] queued_op;
  logic [3:0]       left;
  logic             complete;
  logic             end_issue;
  logic             head_illegal;
  logic             tail;

  assign head_entry = entry[head];
  assign queued_error = entry[!head].error;
  assign queued_has = entry[!head].has;
  assign queued_reads = entry[!head].reads;
  assign queued_order = entry[!head].order;
  assign queued_op = entry[!head].op;
  assign left = head_pend & ~issue;
  assign complete = head_valid && left == 4'b0;
  assign end_issue = head_valid && head_entry.is_end && issue[SLOT_SHUF];
  assign head_illegal = running && count != 2'd0 && head_entry.error;
  assign tail = count == 2'd1 ? !head : head;

  // the tail entry is free whenever a bundle is in F2, so the write needs no predecode result
  for (genvar k = 0; k < 2; k++) begin : gen_entry
    logic   gclk;
    entry_t value;

    hv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (f2_live && tail == 1'(k)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= f2_entry;
    end

    assign entry[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      issued <= 4'b0;
    end else if (!running || end_issue || head_illegal) begin
      count <= 2'd0;
      issued <= 4'b0;
    end else begin
      count <= count - 2'(complete) + 2'(f2_keep);
      if (complete) begin
        head <= !head;
        issued <= 4'b0;
      end else begin
        issued <= issued | issue;
      end
    end
  end

  assign head_valid = running && count != 2'd0 && !head_entry.error;
  assign head_pend = head_valid ? head_entry.has & ~issued : 4'b0;
  assign head_reads = head_entry.reads;
  assign head_writes = head_entry.writes;
  assign head_order = head_entry.order;
  assign head_op = head_entry.op;
  assign head_rport_a = head_entry.rport_a;
  assign head_rport_b = head_entry.rport_b;
  assign head_wport = head_entry.wport;
  assign head_rsel = head_entry.rsel;

  assign next_valid = running && count == 2'd2 && !queued_error;
  assign next_has = next_valid ? queued_has : 4'b0;
  assign next_reads = queued_reads;
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_free[s] = queued_order[s] == 4'b0;
    end
  end

  // scoreboard: age and kind of the last write in flight to each register
  localparam logic [1:0] KIND_MAC = 2'd0;
  localparam logic [1:0] KIND_LS_FIRST = 2'd1;
  localparam logic [1:0] KIND_LS_SECOND = 2'd2;
  localparam logic [1:0] KIND_SHUF = 2'd3;
  localparam logic [2:0] AGE_OLD = 3'd5;

  logic [7:0]      write_mac;
  logic [7:0]      write_shuf;
  logic [7:0]      write_ls;
  logic [7:0]      write_second;
  logic [7:0][2:0] fwd_next;

  always_comb begin
    write_mac = 8'b0;
    for (int s = 0; s < 2; s++) begin
      if (issue[s]) begin
        write_mac = write_mac | head_entry.writes[s];
      end
    end
    write_shuf = issue[SLOT_SHUF] ? head_entry.writes[SLOT_SHUF] : 8'b0;
    write_ls = issue[SLOT_LS] ? head_entry.writes[SLOT_LS] : 8'b0;
    write_second = 8'b0;
    if (opcode(head_entry.op[SLOT_LS]) == OP_LDW) begin
      write_second = write_ls & onehot(field_rd(head_entry.op[SLOT_LS]) | 3'd1);
    end
  end

  // busy and forwarding source for a reader issued in the next cycle
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      fwd_next[r] = 3'd0;
      if (write_kind[r] == KIND_MAC) begin
        busy_late[r] = write_age[r] < 3'd4;
      end else begin
        busy_late[r] = write_age[r] < 3'd2;
        if (write_age[r] == 3'd2) begin
          fwd_next[r] = write_kind[r] == KIND_SHUF ? 3'd5 : 3'(write_kind[r]);
        end else if (write_age[r] == 3'd3) begin
          fwd_next[r] = write_kind[r] == KIND_SHUF ? 3'd6 : 3'(write_kind[r]) + 3'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_age <= {8{AGE_OLD}};
      write_kind <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (write_mac[r] || write_shuf[r] || write_ls[r]) begin
          write_age[r] <= 3'd1;
        end else if (write_age[r] != AGE_OLD) begin
          write_age[r] <= write_age[r] + 3'd1;
        end
        if (write_mac[r]) begin
          write_kind[r] <= KIND_MAC;
        end else if (write_shuf[r]) begin
          write_kind[r] <= KIND_SHUF;
        end else if (write_second[r]) begin
          write_kind[r] <= KIND_LS_SECOND;
        end else if (write_ls[r]) begin
          write_kind[r] <= KIND_LS_FIRST;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      head_fwd_a[s] = fwd_next[field_ra(head_entry.op[s])];
      head_fwd_b[s] = fwd_next[field_rb(head_entry.op[s])];
      next_fwd_a[s] = fwd_next[field_ra(queued_op[s])];
      next_fwd_b[s] = fwd_next[field_rb(queued_op[s])];
    end
    head_fwd_b[SLOT_LS] = fwd_next[field_rs(head_entry.op[SLOT_LS])];
    next_fwd_b[SLOT_LS] = fwd_next[field_rs(queued_op[SLOT_LS])];
  end

  // thread state and retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= THREAD_IDLE;
      retire_status <= STATUS_ENDED;
      retire_pc <= 8'd0;
      thread_error <= 1'b0;
      drain <= 3'd0;
    end else begin
      thread_error <= 1'b0;
      if (issue != 4'b0) begin
        drain <= 3'd5;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end

      case (state)
        THREAD_IDLE: begin
          if (launch_hit) begin
            state <= THREAD_RUNNING;
          end
        end
        THREAD_RUNNING: begin
          if (end_issue) begin
            state <= THREAD_RETIRING;
            retire_status <= STATUS_ENDED;
            retire_pc <= head_entry.pc;
          end else if (head_illegal) begin
            state <= THREAD_RETIRING;
            retire_status <= STATUS_ILLEGAL;
            retire_pc <= head_entry.pc;
            thread_error <= 1'b1;
          end
        end
        default: begin
          if (retire_taken) begin
            state <= THREAD_IDLE;
          end
        end
      endcase
    end
  end

  assign thread_state = state;
  assign retire_req = state == THREAD_RETIRING && drain == 3'd0;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((issue & ~head_pend) == 4'b0);
      assert (!(f2_keep && count == 2'd2));
    end
  end

endmodule
