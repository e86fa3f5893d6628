module hv_tb_dma_master
  import hv_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [9:0]   req_addr,
  output logic [127:0] req_wdata,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_rdata
);

  typedef struct packed {
    logic         write;
    logic [9:0]   addr;
    logic [127:0] data;
  } request_t;

  request_t requests[$];
  logic [9:0] reads_in_flight[$];
  longint unsigned read_taken_at[$];
  longint unsigned clock_count = 0;
  longint unsigned worst_read_latency = 0;
  logic [127:0] image[1024];

  ready_mode_t ready_mode = READY_ALWAYS;
  int unsigned ready_percent = 100;
  int unsigned valid_percent = 100;
  int unsigned request_random = 1;
  int unsigned response_random = 2;
  int unsigned data_random = 3;
  int unsigned pulse_countdown = 0;

  // port flops start random, so no output is judged before a reset has reached them
  int unsigned reset_cycles = 0;
  logic reset_seen = 1'b0;
  logic reads_lost = 1'b0;
  logic held_valid = 1'b0;
  logic [127:0] held_data = '0;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    rsp_ready = 1'b1;
  end

  always @(posedge clk)
    clock_count <= clock_count + 1;

  // request channel
  always @(posedge clk) begin
    logic taken;
    request_t request;

    taken = req_valid && req_ready;
    if (taken && !req_write) begin
      reads_in_flight.push_back(req_addr);
      read_taken_at.push_back(clock_count);
    end

    if (!req_valid || taken) begin
      if (requests.size() != 0 && next_random(request_random) % 100 < valid_percent) begin
        request = requests.pop_front();
        req_valid <= 1'b1;
        req_write <= request.write;
        req_addr <= request.addr;
        req_wdata <= request.data;
      end else begin
        req_valid <= 1'b0;
        req_write <= next_random(request_random) % 2 == 1;
        req_addr <= 10'(next_random(request_random));
        req_wdata <= {4{next_random(request_random)}};
      end
    end
  end

  // response channel
  always @(posedge clk) begin
    logic [9:0] address;

    if (reset_seen && rsp_valid && rsp_ready) begin
      if (reads_in_flight.size() == 0)
        bench_fail("DMA response without an outstanding read");
      address = reads_in_flight.pop_front();
      image[address] = rsp_rdata;
      if (clock_count - read_taken_at[0] > worst_read_latency)
        worst_read_latency = clock_count - read_taken_at[0];
      void'(read_taken_at.pop_front());
    end
    if (rst_n && reads_in_flight.size() > 4)
      bench_fail("DMA port holds more than four reads");

    if (rst_n && held_valid && (!rsp_valid || rsp_rdata !== held_data))
      bench_fail("DMA response withdrawn or changed before it was taken");
    held_valid = rst_n && rsp_valid && !rsp_ready;
    held_data = rsp_rdata;

    // responses not taken before a core reset are lost
    if (!rst_n) begin
      reads_lost = 1'b1;
    end else if (reads_lost) begin
      reads_in_flight.delete();
      read_taken_at.delete();
      reads_lost = 1'b0;
    end

    rsp_ready <= next_ready(ready_mode, ready_percent, response_random, pulse_countdown);
  end

  // ready low in reset, after the synchronizer
  always @(posedge clk) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 3)
      reset_seen <= 1'b1;
    if (reset_cycles > 3 && req_ready)
      bench_fail("dma_req_ready high during a core reset");
    if (reset_cycles > 3 && rsp_valid)
      bench_fail("dma_rsp_valid high during a core reset");
    if (rst_n && $isunknown({req_ready, rsp_valid}))
      bench_fail("DMA port handshake output unknown");
  end

  task automatic write(input logic [9:0] address, input logic [127:0] data);
    requests.push_back({1'b1, address, data});
  endtask

  task automatic read(input logic [9:0] address);
    requests.push_back({1'b0, address, 128'b0});
  endtask

  function automatic logic idle();
    return requests.size() == 0 && !req_valid && reads_in_flight.size() == 0;
  endfunction

  task automatic wait_idle(input int unsigned limit, input string what);
    int unsigned cycles;

    cycles = 0;
    while (!idle()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit)
        bench_fail($sformatf("DMA traffic of %s not done after %0d cycles", what, limit));
    end
  endtask

  function automatic logic [63:0] next_word();
    return {next_random(data_random), next_random(data_random)};
  endfunction

  function automatic void seed(input int unsigned value);
    request_random = value ^ 32'h1234_5678;
    response_random = value ^ 32'h2345_6789;
    data_random = value ^ 32'h3456_789a;
  endfunction

  task automatic configure(input ready_mode_t mode, input int unsigned ready, input int unsigned valid);
    ready_mode = mode;
    ready_percent = ready;
    valid_percent = valid;
  endtask

endmodule
