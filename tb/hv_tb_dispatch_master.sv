module hv_tb_dispatch_master
  import hv_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  longint unsigned       cycle,
  output logic                  launch_valid,
  input  logic                  launch_ready,
  output logic [47:0]           launch_data,
  input  logic                  retire_valid,
  output logic                  retire_ready,
  input  logic [47:0]           retire_data
);

  logic [47:0] launches[$];
  dispatch_message_t launched[$];
  dispatch_message_t retired[$];

  ready_mode_t ready_mode = READY_ALWAYS;
  int unsigned ready_percent = 100;
  int unsigned launch_random = 7;
  int unsigned retire_random = 8;
  int unsigned pulse_countdown = 0;
  logic retire_hold = 1'b0;
  logic hold_ended = 1'b0;

  // port flops start random, so no output is judged before a reset has reached them
  int unsigned reset_cycles = 0;
  logic reset_seen = 1'b0;
  logic held_valid = 1'b0;
  logic [47:0] held_data = '0;

  initial begin
    launch_valid = 1'b0;
    launch_data = '0;
    retire_ready = 1'b1;
  end

  // launch channel
  always @(posedge clk) begin
    logic taken;

    taken = launch_valid && launch_ready;
    if (taken)
      launched.push_back({cycle, launch_data});

    if (!launch_valid || taken) begin
      if (launches.size() != 0) begin
        launch_valid <= 1'b1;
        launch_data <= launches.pop_front();
      end else begin
        launch_valid <= 1'b0;
        launch_data <= {next_random(launch_random), 16'(next_random(launch_random))};
      end
    end
  end

  // retire channel, where refusals (status 2 and 3) pass a hold of thread messages
  always @(posedge clk) begin
    logic taken;

    taken = reset_seen && retire_valid && retire_ready;
    if (taken)
      retired.push_back({cycle, retire_data});

    if (rst_n && held_valid && (!retire_valid || retire_data !== held_data))
      bench_fail("retire message withdrawn or changed before it was taken");
    held_valid = rst_n && retire_valid && !retire_ready;
    held_data = retire_data;

    if (retire_hold)
      retire_ready <= 1'b0;
    else if (hold_ended && (taken || !retire_valid || retire_data[7:4] < 4'd2))
      retire_ready <= 1'b0;
    else
      retire_ready <= next_ready(ready_mode, ready_percent, retire_random, pulse_countdown);
  end

  // ready low in reset, after the synchronizer
  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 3)
      reset_seen <= 1'b1;
    if (reset_cycles > 3 && launch_ready)
      bench_fail("disp_launch_ready high during a core reset");
    if (reset_cycles > 3 && retire_valid)
      bench_fail("disp_retire_valid high during a core reset");
    if (rst_n && $isunknown({launch_ready, retire_valid}))
      bench_fail("dispatch port handshake output unknown");
    if (rst_n && retire_valid && $isunknown(retire_data))
      bench_fail("retire message unknown");
  end

  task automatic launch(input logic [47:0] message);
    launches.push_back(message);
  endtask

  function automatic logic launches_sent();
    return launches.size() == 0 && !launch_valid;
  endfunction

  function automatic void seed(input int unsigned value);
    launch_random = value ^ 32'h4567_89ab;
    retire_random = value ^ 32'h5678_9abc;
  endfunction

  task automatic configure(input ready_mode_t mode, input int unsigned ready);
    ready_mode = mode;
    ready_percent = ready;
  endtask

endmodule
