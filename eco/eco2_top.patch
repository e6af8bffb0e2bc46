# =====================================================================
# eco2_top.patch : ECO 2, reorder high-water flag in STATUS
# =====================================================================
--- a/rtl/vsr_regs.sv
+++ b/rtl/vsr_regs.sv
@@ -23,6 +23,7 @@
     input  logic [3:0]       sts_slice_error,
     input  logic             sts_stream_error,
     input  logic             bin_open,
+    input  logic [7:0]       rob_count,
 
     input  logic             outstanding_zero,
     output logic             enable,
@@ -226,6 +227,22 @@
         end
     end
 
+    // STATUS.rob_high, sticky; a setting cycle wins over the clearing read
+    logic rob_high;
+    logic rob_high_set;
+    logic rob_high_clear;
+
+    assign rob_high_set   = rob_count >= 8'd96;
+    assign rob_high_clear = access && !access_we && select_status;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            rob_high <= 1'b0;
+        end else begin
+            rob_high <= (rob_high && !rob_high_clear) || rob_high_set;
+        end
+    end
+
     // Counters, one clock gate each
     logic [COUNTERS-1:0][3:0]  counter_event;
     logic [SLICES-1:0][COUNTERS-1:0][31:0] counter_value;
@@ -272,7 +289,7 @@
             read_value = {30'd0, soft_running, enable};
         end
         if (select_status) begin
-            read_value = {30'd0, soft_running, bin_open};
+            read_value = {29'd0, rob_high, soft_running, bin_open};
         end
         if (select_error) begin
             read_value = {27'd0, error_bits};
--- a/rtl/vsr_top.sv
+++ b/rtl/vsr_top.sv
@@ -428,6 +428,8 @@
     );
 
     // Merge
+    logic [7:0] rob_count;
+
     vsr_mrg u_mrg (
         .clk          (clk_core),
         .reset        (reset_datapath),
@@ -450,7 +452,7 @@
         .prim_ready   (prim_ready),
         .prim_record  (prim_record),
         .prim_hint    (prim_hint),
-        .rob_count    ()
+        .rob_count    (rob_count)
     );
 
     // Register block
@@ -474,6 +476,7 @@
         .sts_slice_error  (status_error),
         .sts_stream_error (stream_error),
         .bin_open         (bin_open),
+        .rob_count        (rob_count),
         .outstanding_zero (outstanding_zero),
         .enable           (enable),
         .hold             (hold),
