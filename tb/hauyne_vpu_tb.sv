module hauyne_vpu_tb;
  import hv_tb_pkg::*;

  localparam int MAX_LAUNCHES = 256;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;
  localparam logic [11:0] REG_THREAD_STATE = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_CYCLES = 12'h020;
  localparam logic [11:0] REG_OPS = 12'h024;

  // retire status codes
  localparam logic [3:0] STATUS_ENDED = 4'd0;
  localparam logic [3:0] STATUS_ILLEGAL = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_NO_THREAD = 4'd3;

  // DMA word addresses
  localparam int IMEM1_BASE = 'h100;
  localparam int LMEM_BASE = 'h200;

  // workload blocks, in 128-bit local-store words
  localparam int STREAM_INPUT_FIRST = 'h000;
  localparam int STREAM_INPUT_WORDS = 132;
  localparam int STREAM_RESULT_FIRST = 'h112;
  localparam int STREAM_RESULT_WORDS = 210;

  // clocks and resets
  realtime clk_period = 1.111;
  realtime clk_high = 0.555;
  realtime cfg_period = 10.0;
  realtime cfg_phase = 3.217;
  realtime cfg_stretch = 0.0;
  realtime watchdog_ns = 100_000.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  longint unsigned cycle = 0;

  // ports
  logic         dma_req_valid;
  logic         dma_req_ready;
  logic         dma_req_write;
  logic [9:0]   dma_req_addr;
  logic [127:0] dma_req_wdata;
  logic         dma_rsp_valid;
  logic         dma_rsp_ready;
  logic [127:0] dma_rsp_rdata;
  logic         disp_launch_valid;
  logic         disp_launch_ready;
  logic [47:0]  disp_launch_data;
  logic         disp_retire_valid;
  logic         disp_retire_ready;
  logic [47:0]  disp_retire_data;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  hauyne_vpu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_write     (dma_req_write),
    .dma_req_addr      (dma_req_addr),
    .dma_req_wdata     (dma_req_wdata),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_ready     (dma_rsp_ready),
    .dma_rsp_rdata     (dma_rsp_rdata),
    .disp_launch_valid (disp_launch_valid),
    .disp_launch_ready (disp_launch_ready),
    .disp_launch_data  (disp_launch_data),
    .disp_retire_valid (disp_retire_valid),
    .disp_retire_ready (disp_retire_ready),
    .disp_retire_data  (disp_retire_data),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  hv_tb_dma_master dma (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (dma_req_valid),
    .req_ready (dma_req_ready),
    .req_write (dma_req_write),
    .req_addr  (dma_req_addr),
    .req_wdata (dma_req_wdata),
    .rsp_valid (dma_rsp_valid),
    .rsp_ready (dma_rsp_ready),
    .rsp_rdata (dma_rsp_rdata)
  );

  hv_tb_dispatch_master dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .launch_valid (disp_launch_valid),
    .launch_ready (disp_launch_ready),
    .launch_data  (disp_launch_data),
    .retire_valid (disp_retire_valid),
    .retire_ready (disp_retire_ready),
    .retire_data  (disp_retire_data)
  );

  hv_tb_register_master registers (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .req       (cfg_req),
    .ack       (cfg_ack),
    .write     (cfg_write),
    .addr      (cfg_addr),
    .wdata     (cfg_wdata),
    .rdata     (cfg_rdata)
  );

  // core clock from +period_ns, rounded to whole picoseconds
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // register-port clock, with one low phase lengthened by a stretch to move its phase against clk
  initial begin
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0 + cfg_stretch);
      cfg_stretch = 0.0;
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        bench_fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    end
  end

  // scan outputs are free in functional mode but must not be unknown after reset
  always @(posedge clk)
    if (rst_n && cycle > 64 && $isunknown(scan_out))
      bench_fail("scan_out unknown in functional mode");

  // cycles of DMA write transfers
  longint unsigned dma_write_cycles[$];

  always @(posedge clk)
    if (rst_n && dma_req_valid && dma_req_ready && dma_req_write)
      dma_write_cycles.push_back(cycle);

  // state of the current case

  string case_folder = "tests/cases/";
  string case_name;
  logic [127:0] case_imem[512];
  logic [127:0] case_lmem[512];
  logic [127:0] case_expect_lmem[512];
  logic [63:0] case_launch[MAX_LAUNCHES];
  logic [47:0] case_expect_retire[MAX_LAUNCHES];
  logic [31:0] case_meta[16];
  int case_launches;
  int case_groups[$];
  logic case_matched[MAX_LAUNCHES];
  logic [47:0] extra_expected[$];
  logic [127:0] lmem_override[int];
  int unsigned threads = 4;

  // what the bench knows to be in each memory word
  logic [127:0] shadow[1024];
  logic shadow_known[1024];

  // cycle marks of the last case run
  longint unsigned first_launch_cycle;
  longint unsigned last_retire_cycle;
  longint unsigned idle_gap_cycles;
  longint unsigned group_first_launch[int];
  longint unsigned group_last_retire[int];
  int acknowledged_before_reset = 0;

  function automatic string retire_text(input logic [47:0] message);
    return $sformatf("thread %0d status %0d sat %0d pc 0x%02h argument 0x%08h",
                     message[2:0], message[7:4], message[3], message[15:8], message[47:16]);
  endfunction

  function automatic int launch_group(input int index);
    return int'(case_launch[index][63:48]);
  endfunction

  function automatic void shadow_forget(input int first, input int count);
    for (int address = first; address < first + count; address++)
      shadow_known[address] = 1'b0;
  endfunction

  function automatic logic [127:0] case_word(input int address);
    if (address < LMEM_BASE)
      return case_imem[address];
    return case_lmem[address - LMEM_BASE];
  endfunction

  // register port

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    registers.access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    registers.access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] value;
    registers.expect_rdata(1'b0, 32'h0);
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                           what, address, value, expected, mask));
  endtask

  task automatic read_threads();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h485601)
      bench_fail($sformatf("ID reads 0x%08h", id));
    threads = 32'(id[2:0]);
    if (threads < 4 || threads > 6)
      bench_fail($sformatf("ID gives %0d threads", threads));
  endtask

  // resets

  task automatic wait_port_ready(input string what);
    int unsigned cycles;
    logic dma_seen;
    logic launch_seen;

    dma_seen = 1'b0;
    launch_seen = 1'b0;
    cycles = 0;
    while (!(dma_seen && launch_seen)) begin
      @(posedge clk);
      dma_seen |= dma_req_ready;
      launch_seen |= disp_launch_ready;
      cycles++;
      if (cycles > 8)
        bench_fail($sformatf("%s: dma_req_ready or disp_launch_ready not up 8 cycles after the reset", what));
    end
  endtask

  // rst_n falls and rises away from the clock edge, as an asynchronous input does
  task automatic core_reset(input int unsigned low_cycles);
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_port_ready("core reset");
  endtask

  task automatic cfg_reset(input int unsigned low_cycles);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) @(posedge cfg_clk);
    #(cfg_period * 0.23);
    cfg_rst_n = 1'b1;
  endtask

  task automatic move_cfg_phase(input realtime shift);
    cfg_stretch = shift;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  // cases

  // every image must hold exactly its number of lines, or an old case would show through
  task automatic hex_file_check(input string path, input int lines);
    int descriptor;
    int count;
    string line;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      bench_fail($sformatf("case file %s missing", path));
    count = 0;
    while ($fgets(line, descriptor) > 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    $fclose(descriptor);
    if (count != lines)
      bench_fail($sformatf("case file %s has %0d lines, expected %0d", path, count, lines));
  endtask

  task automatic case_read(input string name);
    string folder;

    folder = {case_folder, name, "/"};
    hex_file_check({folder, "meta.hex"}, 16);
    $readmemh({folder, "meta.hex"}, case_meta);
    case_launches = int'(case_meta[0]);
    if (case_launches < 1 || case_launches > MAX_LAUNCHES)
      bench_fail($sformatf("case %s: %0d launches", name, case_launches));
    hex_file_check({folder, "imem0.hex"}, 256);
    hex_file_check({folder, "imem1.hex"}, 256);
    hex_file_check({folder, "lmem.hex"}, 512);
    hex_file_check({folder, "expect_lmem.hex"}, 512);
    hex_file_check({folder, "launch.hex"}, case_launches);
    hex_file_check({folder, "expect_retire.hex"}, case_launches);
    $readmemh({folder, "imem0.hex"}, case_imem, 0, 255);
    $readmemh({folder, "imem1.hex"}, case_imem, 256, 511);
    $readmemh({folder, "lmem.hex"}, case_lmem);
    $readmemh({folder, "expect_lmem.hex"}, case_expect_lmem);
    $readmemh({folder, "launch.hex"}, case_launch, 0, case_launches - 1);
    $readmemh({folder, "expect_retire.hex"}, case_expect_retire, 0, case_launches - 1);

    case_groups.delete();
    for (int i = 0; i < case_launches; i++) begin
      if ($isunknown(case_launch[i]) || $isunknown(case_expect_retire[i]))
        bench_fail($sformatf("case %s: launch %0d unreadable", name, i));
      if (case_groups.size() == 0 || case_groups[$] != launch_group(i))
        case_groups.push_back(launch_group(i));
      case_matched[i] = 1'b0;
    end
    if (case_groups.size() != int'(case_meta[2]))
      bench_fail($sformatf("case %s: %0d groups in launch.hex, meta says %0d",
                           name, case_groups.size(), case_meta[2]));
    extra_expected.delete();
    lmem_override.delete();
    case_name = name;
  endtask

  // write every word that the memories may not hold yet
  task automatic case_load();
    int written;

    written = 0;
    for (int address = 0; address < 1024; address++) begin
      if (!shadow_known[address] || shadow[address] !== case_word(address)) begin
        dma.write(10'(address), case_word(address));
        shadow[address] = case_word(address);
        shadow_known[address] = 1'b1;
        written++;
      end
    end
    dma.wait_idle(20 * written + 100, {"loading case ", case_name});
  endtask

  // a fresh core for every case, because the model starts each case from reset
  task automatic case_prepare(input string name);
    case_read(name);
    core_reset(6);
    case_load();
    reg_write(REG_OPS, 32'h0);
    reg_write(REG_CYCLES, 32'h0);
    dispatch.launched.delete();
    dispatch.retired.delete();
    group_first_launch.delete();
    group_last_retire.delete();
    idle_gap_cycles = 0;
  endtask

  task automatic case_launch_group(input int group, input logic keep_hold);
    int first_index;
    int stalled;

    // thread messages wait until every launch of the group is in, because the model takes all
    // launches of a group before any of its threads ends. Refusals pass, or the launch port could stall.
    first_index = dispatch.launched.size();
    dispatch.hold_ended = 1'b1;
    for (int i = 0; i < case_launches; i++)
      if (launch_group(i) == group)
        dispatch.launch(case_launch[i][47:0]);
    stalled = 0;
    while (!dispatch.launches_sent()) begin
      @(posedge clk);
      stalled = disp_launch_ready ? 0 : stalled + 1;
      if (stalled > 64)
        dispatch.hold_ended = 1'b0;
      if (stalled > 2_000)
        bench_fail($sformatf("case %s group %0d: launch not taken for 2000 cycles", case_name, group));
    end
    dispatch.retire_hold = keep_hold;
    dispatch.hold_ended = 1'b0;
    group_first_launch[group] = dispatch.launched[first_index].cycle;
  endtask

  // take one retire message, against the case and the extra expectations
  task automatic match_retire(input logic [47:0] message, input int group,
                              output logic of_case);
    int candidate;

    of_case = 1'b0;
    for (int i = 0; i < case_launches; i++) begin
      if (!case_matched[i] && launch_group(i) == group && case_expect_retire[i] === message) begin
        case_matched[i] = 1'b1;
        of_case = 1'b1;
        return;
      end
    end
    foreach (extra_expected[i]) begin
      if (extra_expected[i] === message) begin
        extra_expected.delete(i);
        return;
      end
    end
    candidate = -1;
    for (int i = 0; i < case_launches; i++)
      if (candidate < 0 && !case_matched[i] && launch_group(i) == group
          && case_launch[i][2:0] == message[2:0] && case_launch[i][47:16] == message[47:16])
        candidate = i;
    if (candidate >= 0)
      bench_fail($sformatf("case %s group %0d: retire %s, expected %s", case_name, group,
                           retire_text(message), retire_text(case_expect_retire[candidate])));
    bench_fail($sformatf("case %s group %0d: unexpected retire %s", case_name, group, retire_text(message)));
  endtask

  task automatic case_collect_group(input int group, input longint unsigned limit);
    int remaining;
    longint unsigned start;
    dispatch_message_t message;
    logic of_case;

    remaining = 0;
    for (int i = 0; i < case_launches; i++)
      if (launch_group(i) == group && !case_matched[i])
        remaining++;
    start = cycle;
    while (remaining > 0) begin
      while (dispatch.retired.size() == 0) begin
        @(posedge clk);
        if (cycle - start > limit)
          bench_fail($sformatf("case %s group %0d: %0d retire messages missing after %0d cycles",
                               case_name, group, remaining, limit));
      end
      message = dispatch.retired.pop_front();
      match_retire(message.data, group, of_case);
      if (of_case) begin
        remaining--;
        group_last_retire[group] = message.cycle;
      end
    end
  endtask

  task automatic case_run(input longint unsigned limit);
    foreach (case_groups[g]) begin
      case_launch_group(case_groups[g], 1'b0);
      case_collect_group(case_groups[g], limit);
      if (g > 0)
        idle_gap_cycles += group_first_launch[case_groups[g]] - group_last_retire[case_groups[g - 1]];
    end
    first_launch_cycle = group_first_launch[case_groups[0]];
    last_retire_cycle = group_last_retire[case_groups[$]];
  endtask

  task automatic wait_retired(input longint unsigned limit, input string what);
    longint unsigned start;

    start = cycle;
    while (dispatch.retired.size() == 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        bench_fail({what, ": no retire message"});
    end
  endtask

  task automatic wait_extra_retires(input longint unsigned limit, input int group = -1);
    longint unsigned start;
    dispatch_message_t message;
    logic of_case;

    if (group < 0)
      group = case_groups[$];
    start = cycle;
    while (extra_expected.size() != 0) begin
      while (dispatch.retired.size() == 0) begin
        @(posedge clk);
        if (cycle - start > limit)
          bench_fail($sformatf("case %s: %0d refusal messages missing, first %s", case_name,
                               extra_expected.size(), retire_text(extra_expected[0])));
      end
      message = dispatch.retired.pop_front();
      match_retire(message.data, group, of_case);
    end
  endtask

  // drain the local store and compare with the model
  task automatic lmem_check(input string what);
    logic [127:0] expected;
    logic [127:0] seen;
    int mismatches;

    for (int d = 0; d < 512; d++)
      dma.read(10'(LMEM_BASE + d));
    dma.wait_idle(20 * 512, {"draining ", what});

    mismatches = 0;
    for (int d = 0; d < 512; d++) begin
      expected = case_expect_lmem[d];
      if (lmem_override.exists(d))
        expected = lmem_override[d];
      seen = dma.image[LMEM_BASE + d];
      shadow[LMEM_BASE + d] = seen;
      shadow_known[LMEM_BASE + d] = 1'b1;
      for (int k = 0; k < 2; k++) begin
        if (seen[64 * k +: 64] !== expected[64 * k +: 64]) begin
          if (mismatches < 8)
            $display("  local-store word %0d (lanes 0x%03h): 0x%016h, expected 0x%016h",
                     2 * d + k, 8 * d + 4 * k, seen[64 * k +: 64], expected[64 * k +: 64]);
          mismatches++;
        end
      end
    end
    if (mismatches != 0)
      bench_fail($sformatf("%s: %0d local-store words differ from the model", what, mismatches));
  endtask

  // status registers after a case, with error bits from the expected retire statuses
  task automatic case_status_check();
    logic [31:0] error_bits;

    error_bits = '0;
    for (int i = 0; i < case_launches; i++) begin
      if (case_expect_retire[i][7:4] == STATUS_ILLEGAL)
        error_bits[int'(case_expect_retire[i][2:0])] = 1'b1;
      if (case_expect_retire[i][7:4] == STATUS_BUSY || case_expect_retire[i][7:4] == STATUS_NO_THREAD)
        error_bits[16] = 1'b1;
    end
    reg_check(REG_THREAD_STATE, 32'h0, 32'hffff_ffff, {case_name, ": threads idle"});
    reg_check(REG_ERROR, error_bits, 32'hffff_ffff, {case_name, ": error bits"});
    reg_write(REG_ERROR, 32'hffff_ffff);
    reg_check(REG_ERROR, 32'h0, 32'hffff_ffff, {case_name, ": error bits cleared"});
  endtask

  task automatic case_finish();
    reg_check(REG_OPS, case_meta[1], 32'hffff_ffff, {case_name, ": counted operations"});
    lmem_check(case_name);
    case_status_check();
    $display("case %s: %0d launches, %0d operations, %0d cycles from first launch to last retire",
             case_name, case_launches, case_meta[1], last_retire_cycle - first_launch_cycle);
  endtask

  task automatic run_case(input string name, input longint unsigned limit);
    case_prepare(name);
    case_run(limit);
    case_finish();
  endtask

  // runs

  // any case by name (+case=NAME), to reproduce a failure on a small program
  task automatic run_named_case();
    string name;

    if (!$value$plusargs("case=%s", name))
      bench_fail("+test=case needs +case=NAME");
    run_case(name, 100_000);
  endtask

  // workload run, with the throughput figure and the counters against the measured span
  task automatic run_workload();
    logic [31:0] ops;
    logic [31:0] busy;
    longint unsigned span;
    longint unsigned expected_busy;
    longint unsigned tolerance;

    watchdog_ns = 400_000.0;
    case_prepare("workload");

    // a stream of blocks: the previous block's results leave during group 0, and the next
    // block's input arrives during group 1, in local-store words that those groups leave alone
    if (case_groups.size() != 2)
      bench_fail($sformatf("workload: %0d launch groups, the DMA stream expects 2", case_groups.size()));
    case_launch_group(case_groups[0], 1'b0);
    for (int d = STREAM_RESULT_FIRST; d < STREAM_RESULT_FIRST + STREAM_RESULT_WORDS; d++)
      dma.read(10'(LMEM_BASE + d));
    case_collect_group(case_groups[0], 200_000);
    dma.wait_idle(10 * STREAM_RESULT_WORDS, "the DMA stream of group 0");
    for (int d = STREAM_RESULT_FIRST; d < STREAM_RESULT_FIRST + STREAM_RESULT_WORDS; d++)
      if (dma.image[LMEM_BASE + d] !== case_lmem[d])
        bench_fail($sformatf("workload: local-store DMA word 0x%03h read during group 0 changed", d));

    case_launch_group(case_groups[1], 1'b0);
    for (int d = STREAM_INPUT_FIRST; d < STREAM_INPUT_FIRST + STREAM_INPUT_WORDS; d++) begin
      lmem_override[d] = {dma.next_word(), dma.next_word()};
      dma.write(10'(LMEM_BASE + d), lmem_override[d]);
    end
    case_collect_group(case_groups[1], 200_000);
    idle_gap_cycles = group_first_launch[case_groups[1]] - group_last_retire[case_groups[0]];
    first_launch_cycle = group_first_launch[case_groups[0]];
    last_retire_cycle = group_last_retire[case_groups[1]];
    span = last_retire_cycle - first_launch_cycle;
    dma.wait_idle(10 * STREAM_INPUT_WORDS, "the DMA stream of group 1");

    reg_read(REG_OPS, ops);
    reg_read(REG_CYCLES, busy);
    if (ops !== case_meta[1])
      bench_fail($sformatf("workload: OPS reads %0d, the model counts %0d", ops, case_meta[1]));

    // CYCLES counts the cycles in which a thread is not idle. It must match the span less the gaps
    // between groups, within four cycles per group for the launch and retire latencies inside the block.
    expected_busy = span - idle_gap_cycles;
    tolerance = 4 * case_groups.size();
    if (longint'(busy) > longint'(expected_busy + tolerance) || longint'(busy) + longint'(tolerance) < longint'(expected_busy))
      bench_fail($sformatf("workload: CYCLES reads %0d, expected %0d +/- %0d (span %0d less gaps %0d)",
                           busy, expected_busy, tolerance, span, idle_gap_cycles));

    $display("workload: %0d operations in %0d cycles, CYCLES %0d, gaps %0d", ops, span, busy, idle_gap_cycles);
    $display("FIGURE ops_per_cycle %0.3f", real'(case_meta[1]) / real'(span));
    $display("FIGURE cycles %0d", span);
    $display("FIGURE workload_start_ns %0.1f", real'(first_launch_cycle) * clk_period);
    $display("FIGURE workload_end_ns %0.1f", real'(last_retire_cycle) * clk_period);
    lmem_check(case_name);
    case_status_check();
  endtask

  task automatic run_ops();
    run_case("ops_mac", 20_000);
    run_case("ops_ls", 20_000);
    run_case("sat_forms", 20_000);
  endtask

  task automatic run_packer();
    longint unsigned fill_span;

    run_case("packer", 20_000);

    // the last group issues 512 operations in two-operation bundles. Without slot fill at most
    // two issue per cycle, which takes 256 cycles or more.
    fill_span = group_last_retire[2] - group_first_launch[2];
    $display("packer: slot-fill group took %0d cycles", fill_span);
    if (fill_span >= 200)
      bench_fail($sformatf("packer: slot-fill group took %0d cycles, limit 200", fill_span));
  endtask

  task automatic run_control();
    run_case("control", 20_000);
    run_case("sat_control", 20_000);
  endtask

  task automatic run_random(input int unsigned seed);
    dma.configure(READY_RANDOM, 60, 85);
    dispatch.configure(seed % 2 == 1 ? READY_PULSE : READY_RANDOM, 50);
    run_case($sformatf("random_%0d", seed), 100_000);
  endtask

  // DMA beside load/store traffic and fetch, and a launch right behind DMA writes
  task automatic run_dma();
    localparam int SCRATCH_FIRST = LMEM_BASE + 'h180;
    localparam int SCRATCH_WORDS = 32;
    localparam int LATE_FIRST = 'hc0;
    localparam int LATE_WORDS = 4;
    localparam longint unsigned LS_WAIT_LIMIT = 8;
    logic [127:0] pattern[int];
    longint unsigned idle_latency;
    longint unsigned start;
    longint unsigned finish;
    int late_index;
    int beats;
    int address;

    case_prepare("dma");
    dma.configure(READY_RANDOM, 55, 100);
    dispatch.configure(READY_RANDOM, 70);

    // the scratch words must lie outside what the threads touch
    for (int d = SCRATCH_FIRST - LMEM_BASE; d < SCRATCH_FIRST - LMEM_BASE + SCRATCH_WORDS; d++)
      if (case_lmem[d] !== case_expect_lmem[d] || case_lmem[d] !== '0)
        bench_fail("dma: scratch words are used by the case");

    // stale data where thread 0 will read, replaced only just before its launch
    for (int d = LATE_FIRST; d < LATE_FIRST + LATE_WORDS; d++)
      dma.write(10'(LMEM_BASE + d), ~case_lmem[d]);
    dma.wait_idle(200, "stale words");
    shadow_forget(LMEM_BASE + LATE_FIRST, LATE_WORDS);

    late_index = -1;
    for (int i = 0; i < case_launches; i++) begin
      if (case_launch[i][2:0] == 3'd0)
        late_index = i;
      else
        dispatch.launch(case_launch[i][47:0]);
    end
    if (late_index < 0)
      bench_fail("dma: case has no launch of thread 0");
    while (!dispatch.launches_sent())
      @(posedge clk);
    first_launch_cycle = dispatch.launched[0].cycle;
    repeat (40) @(posedge clk);

    // local-store words in every bank while the threads keep the load/store unit busy,
    // and both instruction banks while their threads fetch
    start = cycle;
    beats = 0;
    for (int i = 0; i < SCRATCH_WORDS; i++) begin
      address = SCRATCH_FIRST + i;
      pattern[address] = {dma.next_word(), dma.next_word()};
      dma.write(10'(address), pattern[address]);
      dma.read(10'(address));
      beats += 2;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 16; i++) begin
        dma.read(10'(bank * IMEM1_BASE + i));
        beats++;
      end
      for (int i = 0; i < 8; i++) begin
        address = bank * IMEM1_BASE + 'hf0 + i;
        pattern[address] = {dma.next_word(), dma.next_word()};
        dma.write(10'(address), pattern[address]);
        dma.read(10'(address));
        beats += 2;
      end
    end

    // a beat waits at most about four cycles for the local store, so ten cycles a beat is ample
    dma.wait_idle(10 * beats + 50, "DMA beside running threads");
    finish = cycle;
    if (dispatch.retired.size() != 0)
      bench_fail("dma: a thread retired before the DMA traffic was through, so the test proves nothing");
    foreach (pattern[a])
      if (dma.image[a] !== pattern[a])
        bench_fail($sformatf("dma: word 0x%03h reads 0x%032h, written 0x%032h", a, dma.image[a], pattern[a]));
    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < 16; i++)
        if (dma.image[bank * IMEM1_BASE + i] !== case_imem[bank * IMEM1_BASE + i])
          bench_fail($sformatf("dma: instruction word 0x%03h reads 0x%032h, loaded 0x%032h",
                               bank * IMEM1_BASE + i, dma.image[bank * IMEM1_BASE + i], case_imem[bank * IMEM1_BASE + i]));
    foreach (pattern[a]) begin
      shadow[a] = pattern[a];
      shadow_known[a] = 1'b1;
      if (a >= LMEM_BASE)
        lmem_override[a - LMEM_BASE] = pattern[a];
    end
    $display("dma: %0d beats in %0d cycles beside three load/store threads", beats, finish - start);

    // the launch is sent right after the last write has been taken
    for (int d = LATE_FIRST; d < LATE_FIRST + LATE_WORDS; d++)
      dma.write(10'(LMEM_BASE + d), case_lmem[d]);
    while (dma.requests.size() != 0 || dma.req_valid)
      @(posedge clk);
    dispatch.launch(case_launch[late_index][47:0]);
    while (!dispatch.launches_sent())
      @(posedge clk);
    if (dispatch.retired.size() != 0)
      bench_fail("dma: a thread retired before the late launch, so the local store was not busy");

    case_collect_group(case_groups[0], 40_000);
    last_retire_cycle = group_last_retire[case_groups[0]];
    case_finish();

    // local-store reads while four threads load from odd words, which holds a bank of both pairs
    // in every cycle. Each read waits four cycles, then the packer leaves the load/store slot empty.
    case_prepare("ls_busy");
    dma.configure(READY_ALWAYS, 100, 100);
    dispatch.configure(READY_ALWAYS, 100);
    idle_read_latency(LMEM_BASE + 'h1c0, LMEM_BASE + 'h1e1, idle_latency);
    case_launch_group(case_groups[0], 1'b0);
    repeat (20) @(posedge clk);
    dma.worst_read_latency = 0;
    for (int i = 0; i < 24; i++) begin
      dma.read(10'(LMEM_BASE + 'h100 + i));
      dma.wait_idle(200, "local-store reads beside loads");
      if (dma.image[LMEM_BASE + 'h100 + i] !== case_lmem['h100 + i])
        bench_fail($sformatf("dma: local-store word pair 0x%03h read beside loads differs", 'h100 + i));
    end
    if (dispatch.retired.size() != 0)
      bench_fail("dma: a thread retired before the local-store reads were through, so the test proves nothing");
    $display("dma: local-store reads took at most %0d cycles beside loads, %0d idle",
             dma.worst_read_latency, idle_latency);
    if (dma.worst_read_latency > idle_latency + LS_WAIT_LIMIT)
      bench_fail($sformatf("dma: a local-store read took %0d cycles beside loads, %0d idle (limit %0d more)",
                           dma.worst_read_latency, idle_latency, LS_WAIT_LIMIT));
    case_collect_group(case_groups[0], 5_000);
    first_launch_cycle = group_first_launch[case_groups[0]];
    last_retire_cycle = group_last_retire[case_groups[0]];
    case_finish();
  endtask

  // one DMA read at a time, from two areas in turn, until stop rises, with a short random gap between reads
  task automatic probe_reads(input int first, input int second, input int count, ref logic stop,
                             input string what);
    int address;
    int unsigned gap_random;

    gap_random = 32'h1f2e_3d4c ^ 32'(first);
    for (int i = 0; !stop; i++) begin
      address = (i % 2 == 0 ? first : second) + (i / 2) % count;
      dma.read(10'(address));
      dma.wait_idle(200, what);
      if (dma.image[address] !== case_word(address))
        bench_fail($sformatf("%s: word 0x%03h reads 0x%032h, loaded 0x%032h", what, address,
                             dma.image[address], case_word(address)));
      repeat (next_random(gap_random) % 4) @(posedge clk);
    end
  endtask

  // slowest of single reads from two areas in turn while every thread is idle
  task automatic idle_read_latency(input int first, input int second, output longint unsigned latency);
    dma.worst_read_latency = 0;
    for (int i = 0; i < 8; i++) begin
      dma.read(10'((i % 2 == 0 ? first : second) + i / 2));
      dma.wait_idle(100, "reads of an idle block");
    end
    latency = dma.worst_read_latency;
  endtask

  // instruction-bank DMA beside fetch: alternation, branches and loops, programs above bundle 127
  task automatic run_fetch();
    localparam int STREAM_BEATS = 600;
    localparam longint unsigned STREAM_LOSS = 8;
    longint unsigned alone;
    longint unsigned beside;
    longint unsigned idle_latency;
    int group;
    int address;
    logic stop;

    case_prepare("fetch");
    dma.configure(READY_ALWAYS, 100, 100);
    if (case_groups.size() != 11)
      bench_fail($sformatf("fetch: %0d launch groups, the run expects 11", case_groups.size()));
    idle_read_latency('h40, IMEM1_BASE + 'h40, idle_latency);

    // a fetch-bound stream alone, then beside back-to-back DMA writes to its own bank. Fetch and DMA
    // alternate, so the stream loses a cycle only where it fetches in two cycles running.
    for (int bank = 0; bank < 2; bank++) begin
      group = case_groups[2 * bank];
      case_launch_group(group, 1'b0);
      case_collect_group(group, 5_000);
      alone = group_last_retire[group] - group_first_launch[group];

      // the writes start once the launch is taken, because a launch waits for earlier writes
      group = case_groups[2 * bank + 1];
      case_launch_group(group, 1'b0);
      for (int i = 0; i < STREAM_BEATS; i++) begin
        address = bank * IMEM1_BASE + 'hc0 + i % 32;
        dma.write(10'(address), case_imem[address]);
      end
      case_collect_group(group, 5_000);
      beside = group_last_retire[group] - group_first_launch[group];
      if (dma.requests.size() == 0)
        bench_fail($sformatf("fetch: DMA stream to bank %0d ended before the thread, so the test proves nothing", bank));
      dma.wait_idle(4 * STREAM_BEATS, "the DMA stream to an instruction bank");
      $display("fetch: stream on bank %0d took %0d cycles alone and %0d beside a DMA stream", bank, alone, beside);
      if (beside > alone + STREAM_LOSS)
        bench_fail($sformatf("fetch: stream on bank %0d took %0d cycles beside a DMA stream, %0d alone (limit %0d more)",
                             bank, beside, alone, STREAM_LOSS));
    end

    // reads of both banks while the threads fetch wait at most one fetch longer than when idle
    dma.worst_read_latency = 0;
    for (int g = 4; g < case_groups.size(); g++) begin
      group = case_groups[g];
      stop = 1'b0;
      case_launch_group(group, 1'b0);
      fork
        begin
          case_collect_group(group, 20_000);
          stop = 1'b1;
        end
        probe_reads('h20, IMEM1_BASE + 'h20, 16, stop, "instruction-bank reads beside fetch");
      join
    end
    $display("fetch: instruction-bank reads took at most %0d cycles beside fetch, %0d idle",
             dma.worst_read_latency, idle_latency);
    if (dma.worst_read_latency > idle_latency + 1)
      bench_fail($sformatf("fetch: an instruction-bank read took %0d cycles beside fetch, %0d idle",
                           dma.worst_read_latency, idle_latency));

    first_launch_cycle = group_first_launch[case_groups[0]];
    last_retire_cycle = group_last_retire[case_groups[$]];
    case_finish();
  endtask

  // refused launches, and retire messages close together under ready patterns
  task automatic run_dispatch();
    logic [47:0] message;
    logic accepted;
    int first;
    int wait_count;

    case_prepare("dispatch");

    // refusals of a busy thread and of missing threads while thread 0 runs
    dispatch.configure(READY_RANDOM, 50);
    case_launch_group(case_groups[0], 1'b0);
    for (int t = threads; t < 6; t++) begin
      message = {32'h0e00_0000 | 32'(t), 8'h20 + 8'(t), STATUS_NO_THREAD, 1'b0, 3'(t)};
      extra_expected.push_back(message);
      dispatch.launch({message[47:16], 8'h20 + 8'(t), 5'b0, 3'(t)});
    end
    case_collect_group(case_groups[0], 20_000);
    wait_extra_retires(2_000);

    // messages held until all threads are retiring, then released as a refusal followed by the
    // threads in increasing number
    dispatch.configure(READY_ALWAYS, 100);
    case_launch_group(case_groups[1], 1'b1);
    state_wait(32'haa);
    first = dispatch.retired.size();
    message = {32'h0e11_0000, 8'h31, STATUS_BUSY, 1'b0, 3'd1};
    extra_expected.push_back(message);
    dispatch.launch({message[47:16], 8'h31, 5'b0, 3'd1});
    repeat (20) @(posedge clk);
    accepted = dispatch.launches_sent();
    dispatch.retire_hold = 1'b0;
    wait_count = 0;
    while (dispatch.retired.size() < first + 5) begin
      @(posedge clk);
      wait_count++;
      if (wait_count > 200)
        bench_fail("dispatch: messages held together did not all come out");
    end

    // the message already in the output register goes first
    for (int k = first + 2; accepted && k < first + 5; k++) begin
      message = dispatch.retired[k].data;
      if (message[7:4] != STATUS_ENDED || (k > first + 2 && message[2:0] <= dispatch.retired[k - 1].data[2:0]))
        bench_fail($sformatf("dispatch: messages released together out of order: %s, %s, %s, %s, %s",
                             retire_text(dispatch.retired[first].data), retire_text(dispatch.retired[first + 1].data),
                             retire_text(dispatch.retired[first + 2].data), retire_text(dispatch.retired[first + 3].data),
                             retire_text(dispatch.retired[first + 4].data)));
    end
    if (accepted && dispatch.retired[first + 1].data[7:4] != STATUS_BUSY)
      bench_fail($sformatf("dispatch: refusal not first among messages released together, got %s",
                           retire_text(dispatch.retired[first + 1].data)));
    if (accepted)
      $display("dispatch: refusal taken while four retire messages were held");
    else
      $display("dispatch: refusal held back by the launch port while four retire messages were held");
    case_collect_group(case_groups[1], 2_000);
    wait_extra_retires(1_000);

    // single-cycle ready pulses
    dispatch.configure(READY_PULSE, 0);
    case_launch_group(case_groups[2], 1'b0);
    case_collect_group(case_groups[2], 2_000);

    first_launch_cycle = group_first_launch[case_groups[0]];
    last_retire_cycle = group_last_retire[case_groups[$]];
    case_finish();

    dispatch_saturation();
    dispatch_beside_writes();
  endtask

  // refusals while threads run with their saturation flag set. The refusals carry a clear flag,
  // and the threads' own messages keep theirs.
  task automatic dispatch_saturation();
    int refused[] = '{6, 7, 0, 1, 2, 3};
    logic [47:0] message;

    case_prepare("sat_dispatch");
    dispatch.configure(READY_ALWAYS, 100);
    case_launch_group(case_groups[0], 1'b0);

    // every thread has passed its first multiply-add by now and is still in its loop
    repeat (40) @(posedge clk);
    foreach (refused[i]) begin
      message = {32'h0e50_0000 | 32'(refused[i]), 8'h40 + 8'(refused[i]),
                 refused[i] < 4 ? STATUS_BUSY : STATUS_NO_THREAD, 1'b0, 3'(refused[i])};
      extra_expected.push_back(message);
      dispatch.launch({message[47:8], 5'b0, message[2:0]});
    end
    wait_extra_retires(1_000, case_groups[0]);
    reg_check(REG_THREAD_STATE, 32'h55, 32'hffff_ffff, "sat_dispatch: threads running after the refusals");
    case_collect_group(case_groups[0], 20_000);

    case_launch_group(case_groups[1], 1'b0);
    case_collect_group(case_groups[1], 20_000);
    first_launch_cycle = group_first_launch[case_groups[0]];
    last_retire_cycle = group_last_retire[case_groups[1]];
    case_finish();
  endtask

  // a second launch of thread 3 taken in the cycle of the first write of a DMA stream that outlasts
  // the first run. The thread is busy when that launch is taken, so it is refused, however long the
  // launch then waits for the writes.
  task automatic dispatch_beside_writes();
    shadow_forget(IMEM1_BASE + 'hf0, 11);
    dma.configure(READY_ALWAYS, 100, 100);
    dispatch.configure(READY_ALWAYS, 100);

    // loop over one empty bundle, then END, and a lone END at 0xfa
    dma.write(10'(IMEM1_BASE + 'hf0), {32'h0, 32'h9040_00f1, 64'h0});
    dma.write(10'(IMEM1_BASE + 'hf1), 128'h0);
    dma.write(10'(IMEM1_BASE + 'hf2), {32'h0, 32'ha000_0000, 64'h0});
    dma.write(10'(IMEM1_BASE + 'hfa), {32'h0, 32'ha000_0000, 64'h0});
    dma.wait_idle(100, "programs for launches beside DMA writes");

    launch_beside_writes(5, 32'h0e60_0001, 32'h0000_3000);
    launch_beside_writes(1, 32'h0e61_0002, 32'h0000_3100);
  endtask

  task automatic launch_beside_writes(input int unsigned gap, input logic [31:0] first_argument,
                                      input logic [31:0] second_argument);
    localparam int STREAM_FIRST = LMEM_BASE + 'h100;
    localparam int STREAM_WORDS = 150;
    logic [47:0] expected[$];
    logic [47:0] message;
    logic [127:0] word;
    logic [31:0] busy;
    longint unsigned first_taken;
    longint unsigned second_taken;
    longint unsigned ended_taken;
    longint unsigned start;
    string what;
    string remaining;
    int found;

    what = $sformatf("dispatch: launches %0d cycles apart beside DMA writes", gap);
    expected = '{{first_argument, 8'hf2, STATUS_ENDED, 1'b0, 3'd3},
                 {second_argument, 8'hfa, STATUS_BUSY, 1'b0, 3'd3}};
    reg_write(REG_CYCLES, 32'h0);
    dispatch.launched.delete();
    dispatch.retired.delete();
    dma_write_cycles.delete();

    // queued between edges, so that each master raises valid on the next edge
    @(negedge clk);
    dispatch.launch({first_argument, 8'hf0, 5'b0, 3'd3});
    repeat (gap) @(negedge clk);
    dispatch.launch({second_argument, 8'hfa, 5'b0, 3'd3});
    for (int i = 0; i < STREAM_WORDS; i++) begin
      word = {dma.next_word(), dma.next_word()};
      dma.write(10'(STREAM_FIRST + i), word);
      shadow[STREAM_FIRST + i] = word;
      shadow_known[STREAM_FIRST + i] = 1'b1;
    end
    dma.wait_idle(4 * STREAM_WORDS, what);

    start = cycle;
    while (dispatch.retired.size() < 2) begin
      @(posedge clk);
      if (cycle - start > 500)
        bench_fail($sformatf("%s: %0d of 2 retire messages", what, dispatch.retired.size()));
    end
    repeat (40) @(posedge clk);

    // both launches and the first write where the case puts them
    if (dispatch.launched.size() != 2 || dma_write_cycles.size() != STREAM_WORDS)
      bench_fail($sformatf("%s: %0d launches and %0d writes taken", what, dispatch.launched.size(),
                           dma_write_cycles.size()));
    first_taken = dispatch.launched[0].cycle;
    second_taken = dispatch.launched[1].cycle;
    if (second_taken != dma_write_cycles[0] || second_taken != first_taken + gap)
      bench_fail($sformatf("%s: launches taken in cycles %0d and %0d, first write in %0d, so the case was missed",
                           what, first_taken, second_taken, dma_write_cycles[0]));

    // the first run retires after the second launch and before the last write
    ended_taken = 0;
    foreach (dispatch.retired[i])
      if (dispatch.retired[i].data === expected[0])
        ended_taken = dispatch.retired[i].cycle;
    if (ended_taken != 0 && ended_taken <= second_taken)
      bench_fail($sformatf("%s: first run retired in cycle %0d, second launch taken in %0d, so the case was missed",
                           what, ended_taken, second_taken));
    if (ended_taken != 0 && ended_taken >= dma_write_cycles[$])
      bench_fail($sformatf("%s: writes ended in cycle %0d, first run retired in %0d, so the test proves nothing",
                           what, dma_write_cycles[$], ended_taken));

    // one run and one refusal, in either order
    foreach (dispatch.retired[i]) begin
      message = dispatch.retired[i].data;
      found = -1;
      remaining = "";
      foreach (expected[k]) begin
        if (found < 0 && expected[k] === message)
          found = k;
        remaining = {remaining, k == 0 ? "" : " or ", retire_text(expected[k])};
      end
      if (found < 0)
        bench_fail($sformatf("%s: retire %s in cycle %0d, expected %s", what, retire_text(message),
                             dispatch.retired[i].cycle, expected.size() == 0 ? "no more" : remaining));
      expected.delete(found);
    end
    if (expected.size() != 0)
      bench_fail($sformatf("%s: no retire %s", what, retire_text(expected[0])));
    dispatch.retired.delete();

    // thread 3 ran once
    reg_check(REG_THREAD_STATE, 32'h0, 32'hffff_ffff, {what, ": threads idle"});
    reg_check(REG_ERROR, 32'h1_0000, 32'hffff_ffff, {what, ": error bits"});
    reg_write(REG_ERROR, 32'h1_0000);
    reg_read(REG_CYCLES, busy);
    if (longint'(busy) > longint'(ended_taken - first_taken) + 4 || longint'(busy) + 4 < longint'(ended_taken - first_taken))
      bench_fail($sformatf("%s: CYCLES reads %0d, one run takes %0d +/- 4", what, busy, ended_taken - first_taken));
    if (dispatch.retired.size() != 0)
      bench_fail($sformatf("%s: late retire %s", what, retire_text(dispatch.retired[0].data)));
    $display("%s: launches in cycles %0d and %0d, first run retired in %0d, writes ended in %0d, CYCLES %0d",
             what, first_taken, second_taken, ended_taken, dma_write_cycles[$], busy);
  endtask

  // every register of the map
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] first;
    longint unsigned written_at;
    logic [11:0] undefined[] = '{12'h00c, 12'h018, 12'h01c, 12'h028, 12'h02c, 12'h040,
                                 12'h108, 12'h408, 12'h808, 12'hc08, 12'hffc};
    logic [31:0] patterns[] = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h1, 32'h8000_0000};

    // reset values
    reg_check(REG_ID, 32'h4856_0100 | 32'(threads), 32'hffff_ff07, "ID");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL at reset");
    reg_check(REG_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH at reset");
    reg_check(REG_THREAD_STATE, 32'h0, 32'hffff_ffff, "THREAD_STATE at reset");
    reg_check(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR at reset");
    reg_check(REG_CYCLES, 32'h0, 32'hffff_ffff, "CYCLES at reset");
    reg_check(REG_OPS, 32'h0, 32'hffff_ffff, "OPS at reset");

    // read and write, back to back
    foreach (patterns[i]) begin
      reg_write(REG_SCRATCH, patterns[i]);
      reg_check(REG_SCRATCH, patterns[i], 32'hffff_ffff, "SCRATCH");
    end
    reg_write(REG_SCRATCH | 12'h3, 32'h1357_2468);
    reg_check(REG_SCRATCH | 12'h1, 32'h1357_2468, 32'hffff_ffff, "SCRATCH through address bits 1:0");

    // read-only registers keep their value
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, 32'h4856_0100 | 32'(threads), 32'hffff_ff07, "ID after a write");
    reg_write(REG_THREAD_STATE, 32'hffff_ffff);
    reg_check(REG_THREAD_STATE, 32'h0, 32'hffff_ffff, "THREAD_STATE after a write");

    // undefined addresses read zero and alias nothing
    foreach (undefined[i]) begin
      reg_write(undefined[i], 32'hffff_ffff);
      reg_check(undefined[i], 32'h0, 32'hffff_ffff, "undefined address");
    end
    reg_check(REG_SCRATCH, 32'h1357_2468, 32'hffff_ffff, "SCRATCH after writes elsewhere");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after writes elsewhere");
    reg_check(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after writes elsewhere");

    // counters hold a written value while every thread is idle
    reg_write(REG_CYCLES, 32'h1234_5678);
    reg_write(REG_OPS, 32'h9abc_def0);
    repeat (50) @(posedge clk);
    reg_check(REG_CYCLES, 32'h1234_5678, 32'hffff_ffff, "CYCLES while idle");
    reg_check(REG_OPS, 32'h9abc_def0, 32'hffff_ffff, "OPS while idle");

    // counters stopped by CONTROL
    case_read("traffic");
    core_reset(6);
    reg_check(REG_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH after a core reset");
    case_load();
    reg_write(REG_CONTROL, 32'h0);
    reg_check(REG_CONTROL, 32'h0, 32'h1, "CONTROL written 0");
    reg_write(REG_CYCLES, 32'h0000_1111);
    reg_write(REG_OPS, 32'h0000_2222);
    case_run(20_000);
    reg_check(REG_CYCLES, 32'h0000_1111, 32'hffff_ffff, "CYCLES with counting off");
    reg_check(REG_OPS, 32'h0000_2222, 32'hffff_ffff, "OPS with counting off");
    lmem_check("traffic with counting off");

    // counting, written while counting, wrap, and the thread states
    case_read("traffic");
    core_reset(6);
    case_load();
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a core reset");
    dispatch.launched.delete();
    dispatch.retired.delete();
    case_launch_group(case_groups[0], 1'b1);
    reg_check(REG_THREAD_STATE, 32'h55, 32'hffff_ffff, "THREAD_STATE with four threads running");
    written_at = cycle;
    reg_write(REG_CYCLES, 32'd1000);
    reg_read(REG_CYCLES, value);
    if (value < 32'd1000 || value > 32'd1000 + 32'(cycle - written_at))
      bench_fail($sformatf("CYCLES reads %0d, written 1000 at most %0d cycles before", value, cycle - written_at));
    reg_write(REG_OPS, 32'hffff_ff00);
    reg_read(REG_OPS, first);
    if (first - 32'hffff_ff00 > 32'(4 * (cycle - written_at)))
      bench_fail($sformatf("OPS reads 0x%08h, written 0xffffff00 shortly before", first));
    state_wait(32'haa);
    reg_read(REG_OPS, value);
    if (value - 32'hffff_ff00 > case_meta[1] || value - first == 0)
      bench_fail($sformatf("OPS reads 0x%08h at the end, written 0xffffff00 with %0d operations to go",
                           value, case_meta[1]));
    if (value >= 32'hffff_ff00)
      bench_fail($sformatf("OPS reads 0x%08h, did not wrap", value));
    reg_read(REG_CYCLES, first);
    dispatch.retire_hold = 1'b0;
    case_collect_group(case_groups[0], 20_000);
    reg_check(REG_THREAD_STATE, 32'h0, 32'hffff_ffff, "THREAD_STATE after the retires");
    reg_read(REG_CYCLES, value);
    repeat (100) @(posedge clk);
    reg_check(REG_CYCLES, value, 32'hffff_ffff, "CYCLES stopped once every thread is idle");
    if (value - first > 32'd400)
      bench_fail($sformatf("CYCLES went from %0d to %0d while the threads were retiring", first, value));
    lmem_check("traffic with counting on");

    // refused launch sets ERROR bit 16, cleared only by writing a one to it
    extra_expected.push_back({32'h0777_0000, 8'h05, STATUS_NO_THREAD, 1'b0, 3'd7});
    dispatch.launch({32'h0777_0000, 8'h05, 5'b0, 3'd7});
    wait_extra_retires(1_000);
    reg_check(REG_ERROR, 32'h1_0000, 32'hffff_ffff, "ERROR after a refused launch");
    reg_write(REG_ERROR, 32'h0000_ffff);
    reg_check(REG_ERROR, 32'h1_0000, 32'hffff_ffff, "ERROR after writing zero to bit 16");
    reg_write(REG_ERROR, 32'h1_0000);
    reg_check(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after writing one to bit 16");

    // accesses at several phases of cfg_clk against clk
    for (int k = 1; k <= 9; k++) begin
      move_cfg_phase(0.123 * k);
      reg_write(REG_SCRATCH, 32'h0101_0101 * k);
      reg_check(REG_SCRATCH, 32'h0101_0101 * k, 32'hffff_ffff, "SCRATCH at another cfg_clk phase");
      reg_check(REG_ID, 32'h4856_0100 | 32'(threads), 32'hffff_ff07, "ID at another cfg_clk phase");
    end
  endtask

  task automatic state_wait(input logic [31:0] expected);
    logic [31:0] state;
    int reads;

    reads = 0;
    reg_read(REG_THREAD_STATE, state);
    while (state !== expected) begin
      reads++;
      if (reads > 100)
        bench_fail($sformatf("THREAD_STATE stays 0x%08h, waiting for 0x%08h", state, expected));
      reg_read(REG_THREAD_STATE, state);
    end
  endtask

  // a core reset against a register access at a given delay after the request rises
  task automatic core_reset_during_access(input logic is_write, input int unsigned delay_cycles);
    logic [31:0] result;
    logic [31:0] value;
    logic acknowledged;
    realtime reset_time;

    reg_write(REG_SCRATCH, 32'h5a5a_0000 | 32'(delay_cycles));
    fork
      begin
        registers.access(is_write, REG_SCRATCH, 32'hc3c3_0000 | 32'(delay_cycles), result);
      end
      begin
        @(posedge cfg_req);
        repeat (delay_cycles) @(posedge clk);
        #(clk_period * 0.37);
        reset_time = $realtime;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #(clk_period * 0.41);
        rst_n = 1'b1;
      end
    join
    acknowledged = registers.ack_time < reset_time;
    if (acknowledged)
      acknowledged_before_reset++;
    wait_port_ready("core reset during a register access");
    reg_read(REG_SCRATCH, value);

    // an access performed before the reset is cleared by it, and one performed after it stands
    if (is_write) begin
      if (acknowledged ? value !== 32'h0 : (value !== 32'h0 && value !== (32'hc3c3_0000 | 32'(delay_cycles))))
        bench_fail($sformatf("core reset %0d cycles into a write: SCRATCH reads 0x%08h", delay_cycles, value));
    end else begin
      if (acknowledged ? result !== (32'h5a5a_0000 | 32'(delay_cycles))
                       : (result !== 32'h0 && result !== (32'h5a5a_0000 | 32'(delay_cycles))))
        bench_fail($sformatf("core reset %0d cycles into a read: read 0x%08h", delay_cycles, result));
      if (value !== 32'h0)
        bench_fail($sformatf("core reset %0d cycles into a read: SCRATCH reads 0x%08h afterwards", delay_cycles, value));
    end
  endtask

  task automatic run_core_reset();
    logic [127:0] word;
    logic [47:0] message;
    dispatch_message_t seen;
    logic of_case;

    watchdog_ns = 200_000.0;

    // reset in mid-traffic on every port, with threads running, DMA reads and writes, and retires held back
    case_read("traffic");
    core_reset(6);
    case_load();
    dma.configure(READY_RANDOM, 40, 100);
    dispatch.configure(READY_RANDOM, 30);
    reg_write(REG_SCRATCH, 32'h600d_cafe);
    case_launch_group(case_groups[0], 1'b0);
    repeat (150) @(posedge clk);
    for (int i = 0; i < 24; i++) begin
      dma.read(10'(i));
      dma.write(10'(LMEM_BASE + 'h1c0 + i), {4{32'hdead_0000 | 32'(i)}});
    end
    fork
      begin
        logic [31:0] unused;
        registers.access(1'b0, REG_ID, 32'h0, unused);
      end
      begin
        repeat (7) @(posedge clk);
        core_reset(6);
      end
    join
    shadow_forget(LMEM_BASE, 512);
    if (!dma.idle())
      dma.wait_idle(400, "DMA after the reset");
    while (dispatch.retired.size() != 0) begin
      seen = dispatch.retired.pop_front();
      match_retire(seen.data, case_groups[0], of_case);
    end

    // idle threads, registers at reset values and memories kept after the reset
    reg_check(REG_THREAD_STATE, 32'h0, 32'hffff_ffff, "THREAD_STATE after a core reset");
    reg_check(REG_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH after a core reset");
    reg_check(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a core reset");
    reg_check(REG_CYCLES, 32'h0, 32'hffff_ffff, "CYCLES after a core reset");
    reg_check(REG_OPS, 32'h0, 32'hffff_ffff, "OPS after a core reset");
    reg_check(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after a core reset");
    for (int i = 0; i < 32; i++) begin
      dma.read(10'(i));
      dma.read(10'(IMEM1_BASE + i));
      dma.read(10'(LMEM_BASE + 'h20 + i));
    end
    dma.wait_idle(1_000, "reading back after the reset");
    for (int i = 0; i < 32; i++) begin
      if (dma.image[i] !== case_imem[i] || dma.image[IMEM1_BASE + i] !== case_imem[IMEM1_BASE + i])
        bench_fail($sformatf("instruction word %0d changed by a core reset", i));
      if (dma.image[LMEM_BASE + 'h20 + i] !== case_lmem['h20 + i])
        bench_fail($sformatf("local-store word pair 0x%03h changed by a core reset", 'h20 + i));
    end

    // a DMA write and a launch wait through a reset, and a register write is raised on the first
    // cfg_clk edge after it
    dispatch.configure(READY_ALWAYS, 100);
    dma.configure(READY_ALWAYS, 100, 100);
    case_read("dispatch");
    case_load();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    word = {4{32'hf1f5_7c1e}};
    dma.write(10'(LMEM_BASE + 'h1f0), word);
    message = case_launch[4][47:0];
    dispatch.launch(message);
    repeat (3) @(posedge clk);
    if (dma.req_valid !== 1'b1 || dispatch.launch_valid !== 1'b1)
      bench_fail("requests not waiting during the core reset");
    #(clk_period * 0.41);
    rst_n = 1'b1;
    @(posedge cfg_clk);
    reg_write(REG_SCRATCH, 32'h0bad_f00d);
    wait_retired(2_000, "launch waiting at the end of a core reset");
    seen = dispatch.retired.pop_front();
    if (seen.data !== case_expect_retire[4])
      bench_fail($sformatf("launch waiting at the end of a core reset: retire %s, expected %s",
                           retire_text(seen.data), retire_text(case_expect_retire[4])));
    dma.read(10'(LMEM_BASE + 'h1f0));
    dma.wait_idle(100, "the first write after a reset");
    if (dma.image[LMEM_BASE + 'h1f0] !== word)
      bench_fail("DMA write waiting at the end of a core reset was lost");
    reg_check(REG_SCRATCH, 32'h0bad_f00d, 32'hffff_ffff, "register write on the first cfg_clk edge after a core reset");
    shadow_forget(LMEM_BASE, 512);
    core_reset(6);

    // a core reset at every phase of a register write and of a read
    for (int delay = 0; delay <= 66; delay += 3) begin
      core_reset_during_access(1'b1, delay);
      core_reset_during_access(1'b0, delay + 1);
    end

    $display("core_reset: %0d of %0d register accesses acknowledged before the reset",
             acknowledged_before_reset, 2 * 23);

    core_reset_saturation();

    // and the block still runs a whole case
    run_case("traffic", 20_000);
  endtask

  // a core reset while threads clamp, with the next group's launches waiting through it. Only
  // those launches retire, and the model's count of operations includes the group cut by the reset,
  // so OPS is not checked.
  task automatic core_reset_saturation();
    case_prepare("sat_reset");
    case_launch_group(case_groups[0], 1'b0);
    repeat (100) @(posedge clk);
    if (dispatch.retired.size() != 0)
      bench_fail("sat_reset: a thread retired before the core reset, so the test proves nothing");

    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    for (int i = 0; i < case_launches; i++)
      if (launch_group(i) == case_groups[1])
        dispatch.launch(case_launch[i][47:0]);
    repeat (3) @(posedge clk);
    if (dispatch.launch_valid !== 1'b1)
      bench_fail("sat_reset: launch not waiting during the core reset");
    #(clk_period * 0.41);
    rst_n = 1'b1;

    case_collect_group(case_groups[1], 2_000);
    lmem_check(case_name);
    case_status_check();
  endtask

  // register-port resets beside a running core
  task automatic run_cfg_reset();
    realtime delays[] = '{0.9, 6.0, 0.4, 2.5, 4.2, 8.7, 9.6, 13.0, 17.5, 23.0};
    logic [31:0] value;
    logic [31:0] written;

    watchdog_ns = 200_000.0;
    case_prepare("traffic");
    reg_write(REG_SCRATCH, 32'h7e57_da7a);
    dma.configure(READY_RANDOM, 60, 90);
    dispatch.configure(READY_RANDOM, 60);

    fork
      case_run(20_000);
      begin
        // a register-port reset shortly after the master has seen the acknowledge of a read
        foreach (delays[i]) begin
          registers.expect_rdata(1'b1, 32'h7e57_da7a);
          fork
            registers.access(1'b0, REG_SCRATCH, 32'h0, value);
            begin
              @(registers.ack_seen);
              #(delays[i]);
              cfg_reset(5);
            end
          join
          if (value !== 32'h7e57_da7a)
            bench_fail($sformatf("read with a register-port reset %0.1f ns after its acknowledge gave 0x%08h",
                                 delays[i], value));
          reg_read(REG_SCRATCH, value);
          if (value !== 32'h7e57_da7a)
            bench_fail($sformatf("first read after a register-port reset gave 0x%08h", value));
          registers.expect_rdata(1'b0, 32'h0);
        end

        // register-port resets in the middle of writes, which the master repeats
        for (int k = 0; k < 8; k++) begin
          written = 32'h7e57_0000 | 32'(k);
          fork
            reg_write(REG_SCRATCH, written);
            begin
              @(posedge cfg_req);
              #(cfg_period * (0.6 + 0.9 * k));
              cfg_reset(4 + k % 3);
            end
          join
          reg_check(REG_SCRATCH, written, 32'hffff_ffff, "SCRATCH after a write cut by a register-port reset");
          move_cfg_phase(0.29 * k);
        end
        reg_write(REG_SCRATCH, 32'h7e57_da7a);
      end
    join
    case_finish();
    if (registers.repeats == 0)
      bench_fail("no register access was cut by a register-port reset");
    $display("cfg_reset: %0d accesses, %0d repeated after a register-port reset", registers.accesses, registers.repeats);
  endtask

  initial begin
    string test;
    int unsigned seed;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cases=%s", case_folder));
    if (case_folder.len() != 0 && case_folder.getc(case_folder.len() - 1) != "/")
      case_folder = {case_folder, "/"};
    dma.seed(seed * 32'h9e37_79b9);
    dispatch.seed(seed * 32'h85eb_ca6b);
    foreach (shadow_known[i])
      shadow_known[i] = 1'b0;

    // both domains start in reset. Design assertions are held off until the core reset has
    // passed its synchronizer, whose flops start at any value.
    $assertoff;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $asserton;
    #(clk_period * 0.41);
    rst_n = 1'b1;
    wait_port_ready("power-on reset");
    read_threads();

    case (test)
      "workload":    run_workload();
      "ops":         run_ops();
      "packer":      run_packer();
      "control":     run_control();
      "random":      run_random(seed);
      "dma":         run_dma();
      "fetch":       run_fetch();
      "dispatch":    run_dispatch();
      "regs":        run_regs();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "case":        run_named_case();
      default:       bench_fail($sformatf("unknown test %s", test));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
