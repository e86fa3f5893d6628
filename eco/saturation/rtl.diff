--- a/rtl/hauyne_vpu.sv
+++ b/rtl/hauyne_vpu.sv
@@ -123,6 +123,7 @@
   logic [THREADS-1:0]      retire_taken;
   logic [THREADS-1:0]      thread_error;
   logic                    launch_refused;
+  logic [1:0][THREADS-1:0] mac_sat_set;
 
   hv_dispatch #(
     .THREADS (THREADS)
@@ -145,6 +146,7 @@
     .retire_pc          (retire_pc),
     .retire_taken       (retire_taken),
     .dma_writes_pending (dma_writes_pending),
+    .sat_set            (mac_sat_set[0] | mac_sat_set[1]),
     .launch_refused     (launch_refused)
   );
 
@@ -488,7 +490,8 @@
     .wb_thread (res_thread[0]),
     .wb_reg    (res_reg[0]),
     .wb_port   (res_port[0]),
-    .wb_data   (res_data[0])
+    .wb_data   (res_data[0]),
+    .sat_set   (mac_sat_set[0])
   );
 
   hv_mac #(
@@ -507,7 +510,8 @@
     .wb_thread (res_thread[1]),
     .wb_reg    (res_reg[1]),
     .wb_port   (res_port[1]),
-    .wb_data   (res_data[1])
+    .wb_data   (res_data[1]),
+    .sat_set   (mac_sat_set[1])
   );
 
   hv_shuffle #(
--- a/rtl/hv_dispatch.sv
+++ b/rtl/hv_dispatch.sv
@@ -21,6 +21,7 @@
   input  logic [THREADS-1:0][7:0]  retire_pc,
   output logic [THREADS-1:0]       retire_taken,
   input  logic                     dma_writes_pending,
+  input  logic [THREADS-1:0]       sat_set,
   output logic                     launch_refused
 );
 
@@ -180,6 +181,17 @@
     end
   end
 
+  // saturation seen by each thread since the launch that started it
+  logic [THREADS-1:0] sat_flag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sat_flag <= '0;
+    end else begin
+      sat_flag <= (sat_flag & ~launched_now) | sat_set;
+    end
+  end
+
   // retire message selection: the refusal first, then by thread number
   logic               output_load;
   logic [THREADS-1:0] pick;
@@ -202,11 +214,13 @@
     end
   end
 
+  // bit 3 of a refusal only while it is valid, since refusal_data has no reset
   always_comb begin
     message = refusal_data;
+    message[3] = refusal_valid && refusal_data[3];
     for (int t = 0; t < THREADS; t++) begin
       if (pick[t]) begin
-        message = {thread_arg[t], retire_pc[t], retire_status[t], 1'b0, 3'(t)};
+        message = {thread_arg[t], retire_pc[t], retire_status[t], sat_flag[t], 3'(t)};
       end
     end
   end
--- a/rtl/hv_mac.sv
+++ b/rtl/hv_mac.sv
@@ -16,7 +16,8 @@
   output logic [2:0]  wb_thread,
   output logic [2:0]  wb_reg,
   output logic        wb_port,
-  output logic [63:0] wb_data
+  output logic [63:0] wb_data,
+  output logic [THREADS-1:0] sat_set
 );
 
   function automatic logic [15:0] saturate(input logic signed [33:0] value);
@@ -29,6 +30,10 @@
     end
   endfunction
 
+  function automatic logic overflows(input logic signed [33:0] value);
+    return (!value[33] && |value[32:15]) || (value[33] && !(&value[32:15]));
+  endfunction
+
   function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
     return x ^ y ^ z;
   endfunction
@@ -356,13 +361,17 @@
 
   assign acc_new = e2_mac4 ? lane_new : pair_new;
 
+  logic [THREADS-1:0] acc_write;
+
   for (genvar t = 0; t < THREADS; t++) begin : gen_acc
     logic        gclk;
     logic [63:0] value;
 
+    assign acc_write[t] = (e2_mac && e2_thread == 3'(t)) || !rst_n;
+
     hv_clock_gate u_clock_gate (
       .clk         (clk),
-      .enable      ((e2_mac && e2_thread == 3'(t)) || !rst_n),
+      .enable      (acc_write[t]),
       .test_enable (scan_en),
       .gclk        (gclk)
     );
@@ -378,6 +387,22 @@
     assign acc[t] = value;
   end
 
+  // four-lane clamps, each registered beside its lane, and the accumulator write enables beside them
+  logic [3:0]         lane_clamp;
+  logic [3:0]         e2_lane_clamped;
+  logic [THREADS-1:0] e2_written;
+
+  always_comb begin
+    for (int j = 0; j < 4; j++) begin
+      lane_clamp[j] = overflows(34'($signed(lane_total[j][31:15])));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    e2_lane_clamped <= {4{e2_mac && e2_mac4}} & lane_clamp;
+    e2_written <= acc_write;
+  end
+
   // E3 registers
   logic        e3_valid;
   logic [1:0]  e3_form;
@@ -431,6 +456,19 @@
   assign result_low = saturate(sum_low >>> e3_shift);
   assign result_high = saturate(sum_high >>> e3_shift);
 
+  // output clamps of the rounding forms, low and high, registered beside wb_data and taken with the WB thread
+  logic       clamp_low;
+  logic       clamp_high;
+  logic [1:0] e3_clamped;
+
+  assign clamp_low = overflows(sum_low >>> e3_shift);
+  assign clamp_high = overflows(sum_high >>> e3_shift);
+
+  always_ff @(posedge clk) begin
+    e3_clamped[0] <= (e3_form == 2'd1 || e3_form == 2'd2) && clamp_low;
+    e3_clamped[1] <= e3_form == 2'd1 && clamp_high;
+  end
+
   always_comb begin
     case (e3_form)
       2'd1:    result = {32'd0, result_high, result_low};
@@ -463,4 +501,8 @@
     wb_data <= result;
   end
 
+  for (genvar t = 0; t < THREADS; t++) begin : gen_sat
+    assign sat_set[t] = (|e2_lane_clamped && e2_written[t]) || (|e3_clamped && wb_valid && wb_thread == 3'(t));
+  end
+
 endmodule
