module hv_dispatch
  import hv_pkg::*;
#(
  parameter int THREADS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     disp_launch_valid,
  input  logic                     disp_retire_ready,
  output logic                     disp_launch_ready,
  output logic                     disp_retire_valid,
  input  logic [47:0]              disp_launch_data,
  output logic [47:0]              disp_retire_data,
  input  logic [THREADS-1:0][1:0]  thread_state,
  output logic                     launch_valid,
  output logic [2:0]               launch_thread,
  output logic [7:0]               launch_pc,
  output logic [31:0]              launch_arg,
  input  logic [THREADS-1:0]       retire_req,
  input  logic [THREADS-1:0][3:0]  retire_status,
  input  logic [THREADS-1:0][7:0]  retire_pc,
  output logic [THREADS-1:0]       retire_taken,
  input  logic                     dma_writes_pending,
  input  logic [THREADS-1:0]       sat_set,
  output logic                     launch_refused
);

  localparam int QUEUE_DEPTH = 2;

  // edge registers, reserved bits 7:3 dropped
  logic        in_valid;
  logic [2:0]  in_thread;
  logic [7:0]  in_pc;
  logic [31:0] in_arg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= disp_launch_valid & disp_launch_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_thread <= disp_launch_data[2:0];
    in_pc <= disp_launch_data[15:8];
    in_arg <= disp_launch_data[47:16];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] reserved;
  assign reserved = disp_launch_data[7:3];
  /* verilator lint_on UNUSEDSIGNAL */

  // launch queue
  logic [QUEUE_DEPTH-1:0]        queue_valid;
  logic [QUEUE_DEPTH-1:0][2:0]   queue_thread;
  logic [QUEUE_DEPTH-1:0][7:0]   queue_pc;
  logic [QUEUE_DEPTH-1:0][31:0]  queue_arg;
  logic [QUEUE_DEPTH-1:0]        queue_refuse;
  logic                          queue_head;
  logic                          queue_tail;
  logic                          queue_push;
  logic                          queue_pop;
  logic                          queue_empty;

  assign queue_empty = ~|queue_valid;

  logic        next_valid;
  logic [2:0]  next_thread;
  logic [7:0]  next_pc;
  logic [31:0] next_arg;
  logic        next_refuse;
  logic        in_refuse;

  always_comb begin
    if (!queue_empty) begin
      next_valid = 1'b1;
      next_thread = queue_thread[queue_head];
      next_pc = queue_pc[queue_head];
      next_arg = queue_arg[queue_head];
      next_refuse = queue_refuse[queue_head];
    end else begin
      next_valid = in_valid;
      next_thread = in_thread;
      next_pc = in_pc;
      next_arg = in_arg;
      next_refuse = in_refuse;
    end
  end

  // busy: not idle, launched in the last two cycles, or holding a queued launch that will start
  logic [THREADS-1:0] launched_now;
  logic [THREADS-1:0] launched_before;
  logic [THREADS-1:0] thread_busy;
  logic [THREADS-1:0] queued_start;
  logic [THREADS-1:0] in_onehot;
  logic [THREADS-1:0] next_onehot;
  logic               in_exists;
  logic               next_exists;
  logic               next_busy;

  for (genvar t = 0; t < THREADS; t++) begin : gen_busy
    assign launched_now[t] = launch_valid && launch_thread == 3'(t);
    assign thread_busy[t] = thread_state[t] != THREAD_IDLE || launched_now[t] || launched_before[t];
    assign queued_start[t] = (queue_valid[0] && !queue_refuse[0] && queue_thread[0] == 3'(t))
                          || (queue_valid[1] && !queue_refuse[1] && queue_thread[1] == 3'(t));
    assign in_onehot[t] = in_thread == 3'(t);
    assign next_onehot[t] = next_thread == 3'(t);
  end

  // a launch is judged as it enters, although its start may wait for DMA writes
  assign in_exists = |in_onehot;
  assign in_refuse = ~in_exists | |(in_onehot & (thread_busy | queued_start));

  assign next_exists = |next_onehot;
  assign next_busy = |(next_onehot & thread_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched_before <= '0;
    end else begin
      launched_before <= launched_now;
    end
  end

  // launch or refusal
  logic        refusal_valid;
  logic [43:0] refusal_word;
  logic [2:0]  refusal_thread;
  logic        take;
  logic        start;
  logic        reject;

  // no launch may pass a DMA write that was taken before it
  assign take = next_valid & ~dma_writes_pending & ~(next_refuse & refusal_valid);
  assign start = take & ~next_refuse;
  assign reject = take & next_refuse;

  assign queue_pop = take & ~queue_empty;
  assign queue_push = in_valid & ~(take & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_thread[queue_tail] <= in_thread;
      queue_pc[queue_tail] <= in_pc;
      queue_arg[queue_tail] <= in_arg;
      queue_refuse[queue_tail] <= in_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_refused <= 1'b0;
    end else begin
      launch_valid <= start;
      launch_refused <= reject;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      launch_thread <= next_thread;
      launch_pc <= next_pc;
      launch_arg <= next_arg;
    end
  end

  // arguments kept for the retire message
  logic [THREADS-1:0][31:0] thread_arg;

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (start && next_onehot[t]) begin
        thread_arg[t] <= next_arg;
      end
    end
  end

  // saturation seen by each thread since the launch that started it
  logic [THREADS-1:0] sat_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_flag <= '0;
    end else begin
      sat_flag <= (sat_flag & ~launched_now) | sat_set;
    end
  end

  // retire message selection: the refusal first, then by thread number
  logic               output_load;
  logic [THREADS-1:0] pick;
  logic               message_valid;
  logic [47:0]        message;
  logic [THREADS-1:0] sent;
  logic [THREADS-1:0] owner;
  logic [THREADS-1:0] waiting;

  assign waiting = retire_req & ~sent;

  always_comb begin
    pick = '0;
    if (!refusal_valid) begin
      for (int t = THREADS - 1; t >= 0; t--) begin
        if (waiting[t]) begin
          pick = THREADS'(1) << t;
        end
      end
    end
  end

  // a refusal carries SAT 0: its argument, PC and status are held, its bit 3 is the constant
  always_comb begin
    message = {refusal_word, 1'b0, refusal_thread};
    for (int t = 0; t < THREADS; t++) begin
      if (pick[t]) begin
        message = {thread_arg[t], retire_pc[t], retire_status[t], sat_flag[t], 3'(t)};
      end
    end
  end

  assign message_valid = refusal_valid | |waiting;

  // disp_retire_ready only enables the output register
  assign output_load = ~disp_retire_valid | disp_retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_retire_valid <= 1'b0;
      owner <= '0;
    end else if (output_load) begin
      disp_retire_valid <= message_valid;
      owner <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      disp_retire_data <= message;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      retire_taken <= '0;
    end else begin
      sent <= (sent & retire_req) | ({THREADS{output_load}} & pick);
      retire_taken <= {THREADS{disp_retire_valid & disp_retire_ready}} & owner;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_valid <= 1'b0;
    end else if (reject) begin
      refusal_valid <= 1'b1;
    end else if (output_load) begin
      refusal_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reject) begin
      refusal_word <= {next_arg, next_pc, next_exists ? STATUS_BUSY : STATUS_NO_THREAD};
      refusal_thread <= next_thread;
    end
  end

  // ready is decided a cycle ahead, so the queue keeps room for the launch
  // that may arrive while it is still high
  logic [1:0] queue_count_next;
  logic       queue_room;

  assign queue_count_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_push) - 2'(queue_pop);
  assign queue_room = queue_count_next + 2'(disp_launch_ready) < 2'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_launch_ready <= 1'b0;
    end else begin
      disp_launch_ready <= queue_room & ~dma_writes_pending & ~refusal_valid & ~reject;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_valid[queue_tail]));
      assert (!(reject && refusal_valid));
      assert (!(start && next_busy));
      assert ((owner & (owner - 1'b1)) == '0);
    end
  end

endmodule
