--- a/rtl/ctt_lane.sv
+++ b/rtl/ctt_lane.sv
@@ -257,6 +257,7 @@
     lane_history u_history (
         .clk          (core_clk),
         .rst_n        (core_rst_q),
+        .flush        (aln_flush_q),
         .shift        (history_shift),
         .in_good      (history_good),
         .in_samples   (history_samples),
--- a/rtl/lane_history.sv
+++ b/rtl/lane_history.sv
@@ -6,6 +6,7 @@
 (
     input  logic                     clk,
     input  logic                     rst_n,
+    input  logic                     flush,
     input  logic                     shift,
     input  logic                     in_good,
     input  logic [16*CRYSTALS-1:0]   in_samples,
@@ -21,8 +22,10 @@
     // ------------------------------------------------------------------------
     // Slot valid bits
     // ------------------------------------------------------------------------
+    // A flush invalidates every slot, also in a cycle that shifts, so no
+    // window after it holds a crossing from before it
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
+        if (!rst_n || flush) begin
             valid_q <= '0;
         end else if (shift) begin
             valid_q <= {valid_q[SAMPLES-2:0], in_good};
