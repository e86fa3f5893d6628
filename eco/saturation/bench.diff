diff --git a/model/hv_iss.py b/model/hv_iss.py
index cc8f22e..eeb6af5 100644
--- a/model/hv_iss.py
+++ b/model/hv_iss.py
@@ -44,10 +44,11 @@ class ThreadRun:
     writes: set = field(default_factory=set)
     kinds: dict = field(default_factory=dict)
     trace: list = None
+    saturated: bool = False
 
     @property
     def message(self):
-        return ((self.thread & 7) | (self.status << 4) | ((self.pc & 0xFF) << 8)
+        return ((self.thread & 7) | (int(self.saturated) << 3) | (self.status << 4) | ((self.pc & 0xFF) << 8)
                 | ((self.argument & isa.MASK32) << 16))
 
 
@@ -64,11 +65,16 @@ class Conflict:
                 % (self.group, self.threads[0], self.threads[1], shown, more))
 
 
-def scaled(value, shift):
+def rounded(value, shift):
     rounding = (1 << (shift - 1)) if shift else 0
-    return sat16((value + rounding) >> shift)
+    return (value + rounding) >> shift
 
 
+def clamps(values):
+    return any(sat16(value) != value for value in values)
+
+
+# the last item is true when a value that the form keeps was clamped to its bound
 def multiply_add(op, a_word, b_word, accumulator, delay):
     a = lanes16(a_word)
     window_lanes = lanes16(delay) + lanes16(b_word)
@@ -76,9 +82,12 @@ def multiply_add(op, a_word, b_word, accumulator, delay):
     if op.zero:
         accumulator = 0
 
+    saturated = False
     if op.name == "mac4":
         acc = lanes16(accumulator)
-        accumulator = pack16([sat16(acc[j] + ((a[j] * w[j]) >> 15)) for j in range(4)])
+        sums = [acc[j] + ((a[j] * w[j]) >> 15) for j in range(4)]
+        accumulator = pack16([sat16(value) for value in sums])
+        saturated = clamps(sums)
     elif op.name == "macp":
         acc = lanes32(accumulator)
         accumulator = pack32([acc[k] + a[2 * k] * w[2 * k] + a[2 * k + 1] * w[2 * k + 1] for k in range(2)])
@@ -91,13 +100,17 @@ def multiply_add(op, a_word, b_word, accumulator, delay):
     result = None
     if op.form == 1:
         acc = lanes32(accumulator)
-        result = pack16([scaled(acc[0], op.shift), scaled(acc[1], op.shift), 0, 0])
+        outputs = [rounded(acc[0], op.shift), rounded(acc[1], op.shift)]
+        result = pack16([sat16(value) for value in outputs] + [0, 0])
+        saturated = saturated or clamps(outputs)
     elif op.form == 2:
         acc = lanes32(accumulator)
-        result = pack16([scaled(acc[0] + acc[1], op.shift), 0, 0, 0])
+        outputs = [rounded(acc[0] + acc[1], op.shift)]
+        result = pack16([sat16(outputs[0]), 0, 0, 0])
+        saturated = saturated or clamps(outputs)
     elif op.form == 3:
         result = accumulator
-    return accumulator, (b_word if op.delay else delay), result
+    return accumulator, (b_word if op.delay else delay), result, saturated
 
 
 def shuffle(op, a_word, b_word):
@@ -190,10 +203,11 @@ class Machine:
             run.kinds[name] = run.kinds.get(name, 0) + 1
             if name in ("mac4", "macp", "macd"):
                 unit = op.slot
-                accumulator, delay, result = multiply_add(op, registers[op.ra], registers[op.rb],
-                                                          state.accumulators[unit], state.delays[unit])
+                accumulator, delay, result, saturated = multiply_add(op, registers[op.ra], registers[op.rb],
+                                                                     state.accumulators[unit], state.delays[unit])
                 state.accumulators[unit] = accumulator
                 state.delays[unit] = delay
+                run.saturated = run.saturated or saturated
                 if result is not None:
                     register_writes.append((op.rd, result))
             elif name == "shuf":
@@ -310,8 +324,8 @@ def main():
         print(error, file=sys.stderr)
         return 1
     for launch, run in zip(program.launches, result.runs):
-        print("launch line %d thread %d: status %d pc %d bundles %d ops %d retire %012x"
-              % (launch.line, run.thread, run.status, run.pc, run.bundles, run.ops, run.message))
+        print("launch line %d thread %d: status %d sat %d pc %d bundles %d ops %d retire %012x"
+              % (launch.line, run.thread, run.status, int(run.saturated), run.pc, run.bundles, run.ops, run.message))
     print("counted operations %d" % result.ops)
     if arguments.registers:
         for thread, state in enumerate(result.machine.threads):
diff --git a/tb/hauyne_vpu_tb.sv b/tb/hauyne_vpu_tb.sv
index 8effb0c..f9c046d 100644
--- a/tb/hauyne_vpu_tb.sv
+++ b/tb/hauyne_vpu_tb.sv
@@ -173,6 +173,7 @@ module hauyne_vpu_tb;
 
   // state of the current case
 
+  string case_folder = "tests/cases/";
   string case_name;
   logic [127:0] case_imem[512];
   logic [127:0] case_lmem[512];
@@ -200,8 +201,8 @@ module hauyne_vpu_tb;
   int acknowledged_before_reset = 0;
 
   function automatic string retire_text(input logic [47:0] message);
-    return $sformatf("thread %0d status %0d pc 0x%02h argument 0x%08h",
-                     message[2:0], message[7:4], message[15:8], message[47:16]);
+    return $sformatf("thread %0d status %0d sat %0d pc 0x%02h argument 0x%08h",
+                     message[2:0], message[7:4], message[3], message[15:8], message[47:16]);
   endfunction
 
   function automatic int launch_group(input int index);
@@ -317,7 +318,7 @@ module hauyne_vpu_tb;
   task automatic case_read(input string name);
     string folder;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, name, "/"};
     hex_file_check({folder, "meta.hex"}, 16);
     $readmemh({folder, "meta.hex"}, case_meta);
     case_launches = int'(case_meta[0]);
@@ -486,11 +487,13 @@ module hauyne_vpu_tb;
     end
   endtask
 
-  task automatic wait_extra_retires(input longint unsigned limit);
+  task automatic wait_extra_retires(input longint unsigned limit, input int group = -1);
     longint unsigned start;
     dispatch_message_t message;
     logic of_case;
 
+    if (group < 0)
+      group = case_groups[$];
     start = cycle;
     while (extra_expected.size() != 0) begin
       while (dispatch.retired.size() == 0) begin
@@ -500,7 +503,7 @@ module hauyne_vpu_tb;
                                extra_expected.size(), retire_text(extra_expected[0])));
       end
       message = dispatch.retired.pop_front();
-      match_retire(message.data, case_groups[$], of_case);
+      match_retire(message.data, group, of_case);
     end
   endtask
 
@@ -638,6 +641,7 @@ module hauyne_vpu_tb;
   task automatic run_ops();
     run_case("ops_mac", 20_000);
     run_case("ops_ls", 20_000);
+    run_case("sat_forms", 20_000);
   endtask
 
   task automatic run_packer();
@@ -655,6 +659,7 @@ module hauyne_vpu_tb;
 
   task automatic run_control();
     run_case("control", 20_000);
+    run_case("sat_control", 20_000);
   endtask
 
   task automatic run_random(input int unsigned seed);
@@ -959,6 +964,37 @@ module hauyne_vpu_tb;
     first_launch_cycle = group_first_launch[case_groups[0]];
     last_retire_cycle = group_last_retire[case_groups[$]];
     case_finish();
+
+    dispatch_saturation();
+  endtask
+
+  // refusals while threads run with their saturation flag set. The refusals carry a clear flag,
+  // and the threads' own messages keep theirs.
+  task automatic dispatch_saturation();
+    int refused[] = '{6, 7, 0, 1, 2, 3};
+    logic [47:0] message;
+
+    case_prepare("sat_dispatch");
+    dispatch.configure(READY_ALWAYS, 100);
+    case_launch_group(case_groups[0], 1'b0);
+
+    // every thread has passed its first multiply-add by now and is still in its loop
+    repeat (40) @(posedge clk);
+    foreach (refused[i]) begin
+      message = {32'h0e50_0000 | 32'(refused[i]), 8'h40 + 8'(refused[i]),
+                 refused[i] < 4 ? STATUS_BUSY : STATUS_NO_THREAD, 1'b0, 3'(refused[i])};
+      extra_expected.push_back(message);
+      dispatch.launch({message[47:8], 5'b0, message[2:0]});
+    end
+    wait_extra_retires(1_000, case_groups[0]);
+    reg_check(REG_THREAD_STATE, 32'h55, 32'hffff_ffff, "sat_dispatch: threads running after the refusals");
+    case_collect_group(case_groups[0], 20_000);
+
+    case_launch_group(case_groups[1], 1'b0);
+    case_collect_group(case_groups[1], 20_000);
+    first_launch_cycle = group_first_launch[case_groups[0]];
+    last_retire_cycle = group_last_retire[case_groups[1]];
+    case_finish();
   endtask
 
   // every register of the map
@@ -1236,10 +1272,40 @@ module hauyne_vpu_tb;
     $display("core_reset: %0d of %0d register accesses acknowledged before the reset",
              acknowledged_before_reset, 2 * 23);
 
+    core_reset_saturation();
+
     // and the block still runs a whole case
     run_case("traffic", 20_000);
   endtask
 
+  // a core reset while threads clamp, with the next group's launches waiting through it. Only
+  // those launches retire, and the model's count of operations includes the group cut by the reset,
+  // so OPS is not checked.
+  task automatic core_reset_saturation();
+    case_prepare("sat_reset");
+    case_launch_group(case_groups[0], 1'b0);
+    repeat (100) @(posedge clk);
+    if (dispatch.retired.size() != 0)
+      bench_fail("sat_reset: a thread retired before the core reset, so the test proves nothing");
+
+    @(posedge clk);
+    #(clk_period * 0.37);
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    for (int i = 0; i < case_launches; i++)
+      if (launch_group(i) == case_groups[1])
+        dispatch.launch(case_launch[i][47:0]);
+    repeat (3) @(posedge clk);
+    if (dispatch.launch_valid !== 1'b1)
+      bench_fail("sat_reset: launch not waiting during the core reset");
+    #(clk_period * 0.41);
+    rst_n = 1'b1;
+
+    case_collect_group(case_groups[1], 2_000);
+    lmem_check(case_name);
+    case_status_check();
+  endtask
+
   // register-port resets beside a running core
   task automatic run_cfg_reset();
     realtime delays[] = '{0.9, 6.0, 0.4, 2.5, 4.2, 8.7, 9.6, 13.0, 17.5, 23.0};
@@ -1307,6 +1373,9 @@ module hauyne_vpu_tb;
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() != 0 && case_folder.getc(case_folder.len() - 1) != "/")
+      case_folder = {case_folder, "/"};
     dma.seed(seed * 32'h9e37_79b9);
     dispatch.seed(seed * 32'h85eb_ca6b);
     foreach (shadow_known[i])
diff --git a/tb/scan/hv_reset_xcheck_sat_tb.sv b/tb/scan/hv_reset_xcheck_sat_tb.sv
new file mode 100644
index 0000000..8457251
--- /dev/null
+++ b/tb/scan/hv_reset_xcheck_sat_tb.sv
@@ -0,0 +1,100 @@
+`timescale 1ns / 1ps
+
+module hv_reset_xcheck_sat_tb;
+
+  localparam real CoreHalfPeriod = 0.5555;
+  localparam real PortHalfPeriod = 5.0;
+  localparam int ResetCycles = 8;
+  localparam int CheckCycles = 200;
+
+  logic clk = 1'b0;
+  logic cfg_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic cfg_rst_n = 1'b0;
+
+  logic dma_req_ready;
+  logic dma_rsp_valid;
+  logic disp_launch_ready;
+  logic disp_retire_valid;
+  logic [47:0] disp_retire_data;
+  logic cfg_ack;
+
+  hauyne_vpu dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .cfg_clk(cfg_clk),
+    .cfg_rst_n(cfg_rst_n),
+    .dma_req_valid(1'b0),
+    .dma_req_ready(dma_req_ready),
+    .dma_req_write(1'b0),
+    .dma_req_addr('0),
+    .dma_req_wdata('0),
+    .dma_rsp_valid(dma_rsp_valid),
+    .dma_rsp_ready(1'b1),
+    .dma_rsp_rdata(),
+    .disp_launch_valid(1'b0),
+    .disp_launch_ready(disp_launch_ready),
+    .disp_launch_data('0),
+    .disp_retire_valid(disp_retire_valid),
+    .disp_retire_ready(1'b1),
+    .disp_retire_data(disp_retire_data),
+    .cfg_req(1'b0),
+    .cfg_ack(cfg_ack),
+    .cfg_write(1'b0),
+    .cfg_addr('0),
+    .cfg_wdata('0),
+    .cfg_rdata(),
+    .scan_en(1'b0),
+    .scan_in('0),
+    .scan_out()
+  );
+
+  always #(CoreHalfPeriod) clk = ~clk;
+  always #(PortHalfPeriod) cfg_clk = ~cfg_clk;
+
+  int errors = 0;
+
+  // the saturation bit of the retire message counts as a control output
+  function automatic void check(string when);
+    logic [5:0] control;
+    control = {dma_req_ready, dma_rsp_valid, disp_launch_ready, disp_retire_valid, cfg_ack, disp_retire_data[3]};
+    if ($isunknown(control)) begin
+      if (errors < 20) begin
+        $display("%t %s: dma_req_ready %b dma_rsp_valid %b disp_launch_ready %b disp_retire_valid %b cfg_ack %b disp_retire_data[3] %b",
+                 $time, when, dma_req_ready, dma_rsp_valid, disp_launch_ready, disp_retire_valid, cfg_ack,
+                 disp_retire_data[3]);
+      end
+      errors++;
+    end
+  endfunction
+
+  // both resets held for their cycles, then released on a falling edge of their own clock
+  initial begin
+    fork
+      begin
+        repeat (ResetCycles) @(posedge cfg_clk);
+        @(negedge cfg_clk);
+        cfg_rst_n = 1'b1;
+      end
+      begin
+        repeat (ResetCycles) @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+  end
+
+  // the control outputs and the saturation bit are known at the end of reset and on every cycle after it
+  initial begin
+    wait (rst_n && cfg_rst_n);
+    check("reset released");
+    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
+      @(negedge clk);
+      check($sformatf("cycle %0d after reset", cycle));
+    end
+    if (errors != 0) $fatal(1, "reset: a control output or the saturation bit is unknown %0d times after reset", errors);
+    $display("reset: every control output and the saturation bit known for %0d cycles after reset", CheckCycles);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/cases/src/sat_control.s b/tests/cases/src/sat_control.s
new file mode 100644
index 0000000..a2176bc
--- /dev/null
+++ b/tests/cases/src/sat_control.s
@@ -0,0 +1,126 @@
+# one thread clamps while the other three run the same loop without clamping,
+# in unit 0 and in unit 1, in the accumulator (MAC4) and in an output (MACP, form 1)
+.launch 0, busy_even, 0x04000110, 0
+.launch 1, busy_odd, 0x04080100, 0
+.launch 2, busy_even, 0x04100100, 0
+.launch 3, busy_odd, 0x04180100, 0
+
+.launch 0, busy_even, 0x04200100, 1
+.launch 1, busy_odd, 0x04280120, 1
+.launch 2, busy_even, 0x04300100, 1
+.launch 3, busy_odd, 0x04380100, 1
+
+.launch 0, busy_even, 0x04400100, 2
+.launch 1, busy_odd, 0x04480100, 2
+.launch 2, busy_even, 0x04500130, 2
+.launch 3, busy_odd, 0x04580100, 2
+
+.launch 0, busy_even, 0x04600100, 3
+.launch 1, busy_odd, 0x04680100, 3
+.launch 2, busy_even, 0x04700100, 3
+.launch 3, busy_odd, 0x04780140, 3
+
+# clamps in the END bundle and in the bundle before END
+.launch 0, end_lane, 0x05000180, 4
+.launch 1, end_output, 0x051001b0, 4
+.launch 2, end_last, 0x05200198, 4
+.launch 3, end_last_lane, 0x05300188, 4
+
+.launch 0, end_lane, 0x05400188, 5
+.launch 1, end_output, 0x055001b8, 5
+.launch 2, end_last, 0x05600190, 5
+.launch 3, end_last_lane, 0x05700180, 5
+
+# clamps in the bundle before an illegal bundle, and in the illegal bundle itself
+.launch 0, illegal_after, 0x05800190, 6
+.launch 1, illegal_after_sum, 0x059001b8, 6
+.launch 2, illegal_own, 0x05a00180, 6
+.launch 3, illegal_after_lane, 0x05b00180, 6
+
+.launch 0, illegal_after, 0x05c001a8, 7
+.launch 1, illegal_after_sum, 0x05d001b0, 7
+.launch 2, illegal_after, 0x05e001a0, 7
+.launch 3, illegal_after_lane, 0x05f00188, 7
+
+# loop operands: 0x80 squared gives MAC4 lanes of 0 and form 1 outputs of 16384,
+# 0x8000 squared clamps a MAC4 lane, 0x4000 squared twice clamps a form 1 output
+.data 0x100, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
+.data 0x108, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
+.data 0x110, 0x8000, 0x8000, 0, 0,  0x8000, 0x7fff, 0, 0
+.data 0x118, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
+.data 0x120, 0x4000, 0x4000, 0, 0,  0x4000, 0x4000, 0, 0
+.data 0x128, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
+.data 0x130, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
+.data 0x138, 0x4000, 0x4000, 0, 0,  0x4000, 0x4000, 0, 0
+.data 0x140, 0x80, 0x80, 0x80, 0x80,  0x80, 0x80, 0x80, 0x80
+.data 0x148, 0x8000, 0x8000, 0, 0,  0x8000, 0x7fff, 0, 0
+
+# single operations: MAC4 lane 0 past and on its bound, MACP 2 w0 + w1 past and on
+# either bound before a shift of 1, MACD 2 w0 + 3 w1 + w2 past and on its bound
+.data 0x180, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
+.data 0x188, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
+.data 0x190, 2, 1, 0, 0,  32767, 1, 0, 0
+.data 0x198, 2, 1, 0, 0,  32767, 0, 0, 0
+.data 0x1a0, 2, 1, 0, 0,  -32768, -2, 0, 0
+.data 0x1a8, 2, 1, 0, 0,  -32768, -1, 0, 0
+.data 0x1b0, 2, 1, 0, 0,  32767, 0, 1, 0
+.data 0x1b8, 2, 1, 0, 0,  32767, 0, 0, 0
+
+.bank 0
+busy_even:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    loop 40, busy_even_end
+    mac4 r0, r1, z | macp.1 r0, r1, z, rd=r5, rf=1, sh=1
+busy_even_end:
+    macp r2, r3, z, rd=r6, rf=1, sh=1 | mac4.1 r2, r3, z
+    st r5, a1, 4
+    st r6, a1, 4 | end
+
+end_lane:
+    ldw r0, a0, 8
+    mac4 r0, r1, z | end
+
+end_last:
+    ldw r0, a0, 8
+    macp.1 r0, r1, z, rd=r2, rf=1, sh=1
+    end
+
+illegal_after:
+    ldw r0, a0, 8
+    macp r0, r1, z, rd=r2, rf=1, sh=1
+! ldw r3, a0, 0
+
+illegal_own:
+    ldw r0, a0, 8
+! mac4 r0, r1, z | ldw r3, a0, 0
+
+.bank 1
+busy_odd:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    loop 40, busy_odd_end
+    mac4 r0, r1, z | macp.1 r0, r1, z, rd=r5, rf=1, sh=1
+busy_odd_end:
+    macp r2, r3, z, rd=r6, rf=1, sh=1 | mac4.1 r2, r3, z
+    st r5, a1, 4
+    st r6, a1, 4 | end
+
+end_output:
+    ldw r0, a0, 8
+    macd.1 r0, r1, z, rd=r2, rf=2, sh=1 | end
+
+end_last_lane:
+    ldw r0, a0, 8
+    mac4 r0, r1, z
+    end
+
+illegal_after_sum:
+    ldw r0, a0, 8
+    macd.1 r0, r1, z, rd=r2, rf=2, sh=1
+! ldw r3, a0, 0
+
+illegal_after_lane:
+    ldw r0, a0, 8
+    mac4.1 r0, r1, z
+! ldw r3, a0, 0
diff --git a/tests/cases/src/sat_dispatch.s b/tests/cases/src/sat_dispatch.s
new file mode 100644
index 0000000..6fe90da
--- /dev/null
+++ b/tests/cases/src/sat_dispatch.s
@@ -0,0 +1,40 @@
+# threads that clamp once and then run a long loop without clamping, beside refused
+# launches (the dispatch run adds more while the loops run), then runs that clamp nothing
+.launch 0, hold_even, 0x06000100, 0
+.launch 0, hold_even, 0x06100108, 0
+.launch 1, hold_odd, 0x06200108, 0
+.launch 2, hold_even, 0x06300100, 0
+.launch 3, hold_odd, 0x06400100, 0
+.launch 6, hold_even, 0x06500100, 0
+.launch 7, hold_odd, 0x06600100, 0
+
+.launch 0, hold_even, 0x06700108, 1
+.launch 1, hold_odd, 0x06800100, 1
+.launch 2, hold_even, 0x06900108, 1
+.launch 3, hold_odd, 0x06a00108, 1
+
+# a MAC4 lane of 0x8000 squared clamps, one of 0x8000 x 0x8001 lies on the bound
+.data 0x100, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
+.data 0x108, 0x100, 0x100, 0x100, 0x100,  0x100, 0x100, 0x100, 0x100
+.data 0x110, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
+.data 0x118, 0x100, 0x100, 0x100, 0x100,  0x100, 0x100, 0x100, 0x100
+
+.bank 0
+hold_even:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    mac4 r0, r1, z, rd=r6, rf=3
+    loop 150, hold_even_end
+hold_even_end:
+    mac4 r2, r3, z | mac4.1 r2, r3, z
+    st r6, a1, 0 | end
+
+.bank 1
+hold_odd:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    mac4.1 r0, r1, z, rd=r6, rf=3
+    loop 150, hold_odd_end
+hold_odd_end:
+    mac4 r2, r3, z | mac4.1 r2, r3, z
+    st r6, a1, 0 | end
diff --git a/tests/cases/src/sat_forms.s b/tests/cases/src/sat_forms.s
new file mode 100644
index 0000000..7195959
--- /dev/null
+++ b/tests/cases/src/sat_forms.s
@@ -0,0 +1,189 @@
+# saturation flag of each multiply-add form, with a0 on a table and a1 on the results
+# of one launch. A table either clamps one value or leaves every value on its bound.
+.launch 0, mac4_lanes, 0x04000100, 0
+.launch 1, form_one, 0x04100240, 0
+.launch 2, mac4_lanes, 0x04200110, 0
+.launch 3, unkept, 0x04300300, 0
+
+.launch 0, mac4_lanes, 0x04400120, 1
+.launch 1, form_one, 0x04500260, 1
+.launch 2, form_two, 0x046001c0, 1
+.launch 3, form_one, 0x04700250, 1
+
+.launch 0, mac4_output, 0x048001b0, 2
+.launch 1, unkept, 0x04900300, 2
+.launch 2, mac4_lanes, 0x04a00130, 2
+.launch 3, form_one, 0x04b00270, 2
+
+.launch 0, form_two, 0x04c001f0, 3
+.launch 1, form_one, 0x04d00280, 3
+.launch 2, mac4_lanes, 0x04e00140, 3
+.launch 3, unkept, 0x04f00300, 3
+
+.launch 0, mac4_lanes, 0x05000150, 4
+.launch 1, form_one, 0x05100290, 4
+.launch 2, form_two, 0x052001e0, 4
+.launch 3, form_one, 0x053002a0, 4
+
+.launch 0, mac4_output, 0x05400190, 5
+.launch 1, unkept, 0x05500300, 5
+.launch 2, mac4_lanes, 0x05600160, 5
+.launch 3, form_one, 0x057002b0, 5
+
+.launch 0, form_two, 0x05800200, 6
+.launch 1, form_one, 0x059002c0, 6
+.launch 2, mac4_lanes, 0x05a00170, 6
+.launch 3, unkept, 0x05b00300, 6
+
+.launch 0, form_two, 0x05c001d0, 7
+.launch 1, form_one, 0x05d002d0, 7
+.launch 2, mac4_output, 0x05e001a0, 7
+.launch 3, unkept, 0x05f00300, 7
+
+.launch 0, mac4_lanes, 0x06000180, 8
+.launch 1, unkept, 0x06100300, 8
+.launch 2, form_two, 0x06200210, 8
+
+.launch 0, form_two, 0x06300220, 9
+.launch 3, unkept, 0x06400300, 9
+
+.launch 0, mac4_swapped, 0x065003c0, 10
+
+# MAC4 lanes, unit 0 then unit 1: a first step near the bounds (0x7fff x 0x7fff is 32766,
+# 0x8000 x 0x7fff is -32767), then a second step of 1 or 2 toward the bound
+.data 0x0c0, 0x7fff, 0x8000, 0x7fff, 0x8000,  0x7fff, 0x7fff, 0x7fff, 0x7fff
+.data 0x0c8, 0x8000, 0x7fff, 0x8000, 0x7fff,  0x7fff, 0x7fff, 0x7fff, 0x7fff
+
+# the same with the signs of the lanes swapped, so that lane 2 of unit 0 can clamp down
+.data 0x0d0, 0x8000, 0x7fff, 0x8000, 0x7fff,  0x7fff, 0x7fff, 0x7fff, 0x7fff
+.data 0x0d8, 0x7fff, 0x8000, 0x7fff, 0x8000,  0x7fff, 0x7fff, 0x7fff, 0x7fff
+
+# second steps: every lane on its bound, then one lane one past it
+.data 0x100, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
+.data 0x108, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
+.data 0x110, 0x4000, 0x4000, 0x4000, 0x4000,  4, -2, 2, -2
+.data 0x118, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
+.data 0x120, 0x4000, 0x4000, 0x4000, 0x4000,  2, -4, 2, -2
+.data 0x128, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
+.data 0x130, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 4, -2
+.data 0x138, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
+.data 0x140, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -4
+.data 0x148, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 2
+.data 0x150, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
+.data 0x158, 0x4000, 0x4000, 0x4000, 0x4000,  -4, 2, -2, 2
+.data 0x160, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
+.data 0x168, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 4, -2, 2
+.data 0x170, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
+.data 0x178, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -4, 2
+.data 0x180, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
+.data 0x188, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -2, 4
+.data 0x3c0, 0x4000, 0x4000, 0x4000, 0x4000,  -2, 2, -4, 2
+.data 0x3c8, 0x4000, 0x4000, 0x4000, 0x4000,  2, -2, 2, -2
+
+# MAC4 lanes read as 32-bit pairs by forms 1 and 2: a lane 0 of -1 is 65535,
+# and 0x8000 x 0x8001 gives 32767
+.data 0x190, 0x4000, 0, 0, 0,  -2, 0, 0, 0
+.data 0x198, 0x4000, 0, 0, 0,  -4, 0, 0, 0
+.data 0x1a0, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
+.data 0x1a8, 0x4000, 0, 0, 0,  -2, 0, 0, 0
+.data 0x1b0, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
+.data 0x1b8, 0x4000, 0, 0, 0,  -4, 0, 0, 0
+
+# form 2: unit 0 adds both pairs, unit 1 gives 4 w0 - 3 w1 - w2 before a shift of 2
+.data 0x1c0, 1, 0, 0, 0,  32767, 0, 0, 0
+.data 0x1c8, 4, 1, 0, 0,  -32768, 0, 2, 0
+.data 0x1d0, 1, 0, 1, 0,  -16384, 0, -16384, 0
+.data 0x1d8, 4, 1, 0, 0,  32767, 0, -1, 0
+.data 0x1e0, -10, 1, 10, 0,  10000, 12345, 10000, 0
+.data 0x1e8, 4, 1, 0, 0,  32767, 0, -1, 0
+.data 0x1f0, 1, 0, 1, 0,  20000, 0, 12768, 0
+.data 0x1f8, 4, 1, 0, 0,  -32768, 0, 2, 0
+.data 0x200, 1, 0, 1, 0,  -32768, 0, -1, 0
+.data 0x208, 4, 1, 0, 0,  32767, 0, -1, 0
+.data 0x210, 1, 0, 1, 0,  -16384, 0, -16384, 0
+.data 0x218, 4, 1, 0, 0,  32767, 0, -2, 0
+.data 0x220, 1, 0, 0, 0,  32767, 0, 0, 0
+.data 0x228, 4, 1, 0, 0,  -32768, 1, 0, 0
+
+# form 1: unit 0 gives 16 q + r before a shift of 4, unit 1 gives w0 + w1 and w1 + w2
+.data 0x240, 16, 1, 16, 1,  32767, 7, -32768, -8
+.data 0x248, 1, 1, 0, 0,  -32768, 0, 32767, 0
+.data 0x250, 16, 1, 16, 1,  -32768, -8, 32767, 7
+.data 0x258, 1, 1, 0, 0,  32767, 0, -32768, 0
+.data 0x260, 16, 1, 16, 1,  32767, 8, -32768, -8
+.data 0x268, 1, 1, 0, 0,  -32768, 0, 32767, 0
+.data 0x270, 16, 1, 16, 1,  -32768, -9, 32767, 7
+.data 0x278, 1, 1, 0, 0,  32767, 0, -32768, 0
+.data 0x280, 16, 1, 16, 1,  -32768, -8, 32767, 8
+.data 0x288, 1, 1, 0, 0,  -32768, 0, 32767, 0
+.data 0x290, 16, 1, 16, 1,  32767, 7, -32768, -9
+.data 0x298, 1, 1, 0, 0,  32767, 0, -32768, 0
+.data 0x2a0, 16, 1, 16, 1,  32767, 7, -32768, -8
+.data 0x2a8, 1, 1, 0, 0,  32767, 1, -1, 0
+.data 0x2b0, 16, 1, 16, 1,  32767, 7, -32768, -8
+.data 0x2b8, 1, 1, 0, 0,  -32768, -1, 1, 0
+.data 0x2c0, 16, 1, 16, 1,  32767, 7, -32768, -8
+.data 0x2c8, 1, 1, 0, 0,  -1, 1, 32767, 0
+.data 0x2d0, 16, 1, 16, 1,  32767, 7, -32768, -8
+.data 0x2d8, 1, 1, 0, 0,  1, -1, -32768, 0
+
+# products of 2^30 that only the four-lane form would clamp, and accumulators beyond 16 bits
+.data 0x300, 0x8000, 0x8000, 0x4000, 0x4000,  0x8000, 0x7fff, 0x4000, 0x4000
+.data 0x308, 0, 0, 0x8000, 0x8000,  0x8000, 0x7fff, 0x8001, 0
+
+.bank 0
+mac4_lanes:
+    seta a2, 0x0c0
+    ldw r0, a2, 8
+    ldw r2, a2, 8
+    mac4 r0, r1, z | mac4.1 r2, r3, z
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    mac4 r0, r1 | mac4.1 r2, r3, rd=r7, rf=3
+    shuf r4, r0, r0, [z, z, z, z]
+    mac4 r4, r4, rd=r6, rf=3 | st r7, a1, 4
+    st r6, a1, 4 | end
+
+mac4_swapped:
+    seta a2, 0x0d0
+    ldw r0, a2, 8
+    ldw r2, a2, 8
+    mac4 r0, r1, z | mac4.1 r2, r3, z
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    mac4 r0, r1 | mac4.1 r2, r3, rd=r7, rf=3
+    shuf r4, r0, r0, [z, z, z, z]
+    mac4 r4, r4, rd=r6, rf=3 | st r7, a1, 4
+    st r6, a1, 4 | end
+mac4_output:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    mac4 r0, r1, z, rd=r6, rf=1 | mac4.1 r2, r3, z, rd=r7, rf=2, sh=1
+    st r6, a1, 4
+    st r7, a1, 4 | end
+
+form_two:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    macp r0, r1, z, rd=r6, rf=2 | macd.1 r2, r3, z, n, rd=r7, rf=2, sh=2
+    st r6, a1, 4
+    st r7, a1, 4 | end
+
+.bank 1
+form_one:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    macp r0, r1, z, rd=r6, rf=1, sh=4 | macd.1 r2, r3, z, rd=r7, rf=1
+    st r6, a1, 4
+    st r7, a1, 4 | end
+
+unkept:
+    ldw r0, a0, 8
+    ldw r2, a0, 8
+    macp r0, r1, z | macd.1 r2, r3, z, h=1
+    macp r0, r1, rd=r6, rf=3 | macd.1 r2, r3, h=1, rd=r7, rf=3
+    macp r0, r1, z, rd=r4, rf=1, sh=15 | macd.1 r2, r3, z, h=1, rd=r5, rf=1, sh=1
+    st r6, a1, 4
+    st r7, a1, 4
+    st r4, a1, 4
+    st r5, a1, 4 | end
diff --git a/tests/cases/src/sat_reset.s b/tests/cases/src/sat_reset.s
new file mode 100644
index 0000000..2ac040a
--- /dev/null
+++ b/tests/cases/src/sat_reset.s
@@ -0,0 +1,42 @@
+# threads that clamp in every pass when the core reset comes, and the runs launched
+# right after it, which load every register they use and store only their own result
+.launch 0, spin_even, 0x07000100, 0
+.launch 1, spin_odd, 0x07100100, 0
+.launch 2, spin_even, 0x07200108, 0
+.launch 3, spin_odd, 0x07300100, 0
+
+.launch 0, settle_even, 0x07400110, 1
+.launch 1, settle_odd, 0x07500100, 1
+.launch 2, settle_even, 0x07600110, 1
+.launch 3, settle_odd, 0x07700110, 1
+
+# 0x8000 squared clamps a MAC4 lane and a form 1 output, 0x8000 x 0x8001 lies on the bound
+.data 0x100, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
+.data 0x108, 1, 1, 1, 1,  1, 1, 1, 1
+.data 0x110, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
+
+.bank 0
+spin_even:
+    ldw r0, a0, 8
+    loop 1000, spin_even_end
+spin_even_end:
+    mac4 r0, r1, z | macp.1 r0, r1, z, rd=r2, rf=1
+    end
+
+settle_even:
+    ldw r0, a0, 8
+    mac4 r0, r1, z, rd=r2, rf=3
+    st r2, a1, 0 | end
+
+.bank 1
+spin_odd:
+    ldw r0, a0, 8
+    loop 1000, spin_odd_end
+spin_odd_end:
+    macp r0, r1, z, rd=r2, rf=1 | mac4.1 r0, r1, z
+    end
+
+settle_odd:
+    ldw r0, a0, 8
+    mac4.1 r0, r1, z, rd=r2, rf=3
+    st r2, a1, 0 | end
diff --git a/tests/test_model.py b/tests/test_model.py
index 4cb2d76..05a35ae 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -160,6 +160,75 @@ def test_order_dependent_case_is_refused():
         gen_cases.case_files("conflict", program)
 
 
+# saturation flag of the retire message
+def saturates(name, a, b, accumulator=0, **fields):
+    op = isa.decode_slot(isa.SLOT_MAC0, isa.encode_mac(name, 0, 1, **fields))
+    return hv_iss.multiply_add(op, isa.pack16(a), isa.pack16(b), accumulator, 0)[3]
+
+
+def test_saturation_of_mac4_lanes():
+    for j in range(4):
+        a, b = [0] * 4, [0] * 4
+        a[j], b[j] = -32768, -32768
+        assert saturates("mac4", a, b, zero=True)
+        b[j] = -32767
+        assert not saturates("mac4", a, b, zero=True)
+    low = isa.pack16([-32767, -32768, 32767, 0])
+    assert saturates("mac4", [0x4000, 0, 0, 0], [-4, 0, 0, 0], low)
+    assert not saturates("mac4", [0x4000, 0, 0, 0], [-2, 0, 0, 0], low)
+    assert saturates("mac4", [0, 0, 0x4000, 0], [0, 0, 2, 0], low, form=3)
+    assert not saturates("mac4", [0, 0x4000, 0, 0], [0, -2, 0, 0], isa.pack16([0, -32767, 0, 0]), form=3)
+
+
+def test_saturation_of_rounding_forms():
+    assert saturates("macp", [16, 1, 0, 0], [32767, 8, 0, 0], zero=True, form=1, shift=4)
+    assert not saturates("macp", [16, 1, 0, 0], [32767, 7, 0, 0], zero=True, form=1, shift=4)
+    assert saturates("macp", [0, 0, 16, 1], [0, 0, -32768, -9], zero=True, form=1, shift=4)
+    assert not saturates("macp", [0, 0, 16, 1], [0, 0, -32768, -8], zero=True, form=1, shift=4)
+    assert saturates("macd", [1, 1, 0, 0], [-1, 1, 32767, 0], zero=True, form=1)
+    assert not saturates("macd", [1, 1, 0, 0], [0, 0, 32767, 0], zero=True, form=1)
+    assert saturates("macp", [1, 0, 1, 0], [20000, 0, 12768, 0], zero=True, form=2)
+    assert not saturates("macp", [1, 0, 1, 0], [20000, 0, 12767, 0], zero=True, form=2)
+    assert saturates("macd", [4, 1, 0, 0], [-32768, 1, 0, 0], zero=True, negate=True, form=2, shift=2)
+    assert not saturates("macd", [4, 1, 0, 0], [-32768, 0, 2, 0], zero=True, negate=True, form=2, shift=2)
+
+
+def test_saturation_ignores_values_that_are_not_kept():
+    extremes = [-32768] * 4
+    for name in ("macp", "macd"):
+        assert not saturates(name, extremes, extremes, zero=True)
+    assert not saturates("macp", [-10, 1, 10, 0], [10000, 12345, 10000, 0], zero=True, form=2)
+    assert not saturates("macp", [1, 0, 0, 0], [0, 0, 0, 0], isa.pack32([65536, -65536]), form=3)
+
+
+def test_saturation_flag_in_retire_messages():
+    program, result = run("""
+        .data 0x100, 0x8000, 0, 0, 0,  0x8000, 0, 0, 0
+        .data 0x108, 0x8000, 0, 0, 0,  0x8001, 0, 0, 0
+        .launch 0, once, 0x00000100
+        .launch 0, once, 0x00000100
+        .launch 7, 0, 0x0
+        .launch 1, before_illegal, 0x00000100
+        .launch 0, once, 0x00000108, 1
+        .launch 1, inside_illegal, 0x00000100, 1
+        once:
+            ldw r0, a0, 8
+            mac4 r0, r1, z | end
+        .bank 1
+        before_illegal:
+            ldw r0, a0, 8
+            mac4.1 r0, r1, z
+        ! ldw r3, a0, 0
+        inside_illegal:
+            ldw r0, a0, 8
+        ! mac4 r0, r1, z | ldw r3, a0, 0
+    """)
+    statuses = [run.status for run in result.runs]
+    assert statuses == [isa.STATUS_ENDED, isa.STATUS_BUSY, isa.STATUS_NO_THREAD, isa.STATUS_ILLEGAL,
+                        isa.STATUS_ENDED, isa.STATUS_ILLEGAL]
+    assert [run.message >> 3 & 1 for run in result.runs] == [1, 0, 0, 1, 0, 0]
+
+
 # throughput workload against the golden chain
 def test_workload_matches_golden_chain():
     text, samples, demod, decim = gen_workload.build_source()
