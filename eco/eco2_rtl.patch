--- a/rtl/top_aligner.sv
+++ b/rtl/top_aligner.sv
@@ -193,7 +193,32 @@
 
     // A shorter delay can bring a crossing start closer than 28 cycles to the
     // last release, and that crossing is not released
-    assign release_now = running & (release_phase == 5'd0) & (release_age >= 5'(PHASE_LAST));
+    logic       crossing_edge;
+    logic [1:0] skip_count;
+    logic       jump;
+    logic       jump_q;
+
+    assign crossing_edge = running & (release_phase == 5'd0);
+    assign release_now   = crossing_edge & (release_age >= 5'(PHASE_LAST));
+    assign jump          = delay_restart & (lag <= 11'sd0);
+
+    // After a shorter delay the lanes drain up to a buffer of frames that will
+    // never be released, which takes them up to 75 cycles. The release age
+    // is therefore held at 0 from the jump through the next three crossing
+    // starts, so none of them is released.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            skip_count <= '0;
+            jump_q     <= 1'b0;
+        end else begin
+            jump_q <= jump;
+            if (jump) begin
+                skip_count <= 2'd3;
+            end else if (crossing_edge && skip_count != 2'd0) begin
+                skip_count <= skip_count - 2'd1;
+            end
+        end
+    end
 
     // The restart waits one cycle so that restart_delay holds the new value
     always_ff @(posedge clk) begin
@@ -265,7 +290,7 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             release_age <= '1;
-        end else if (release_now) begin
+        end else if (release_now || jump || skip_count != 2'd0) begin
             release_age <= '0;
         end else if (release_age != '1) begin
             release_age <= release_age + 5'd1;
@@ -302,10 +327,12 @@
         end
     end
 
+    // Skipped crossings are loaded too, and the jump's crossing one cycle
+    // after it, so that the lanes discard frames that are never released.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             aln_crossing <= {8{12'(NUMBER_LAST)}};
-        end else if (release_now) begin
+        end else if (crossing_edge || jump_q) begin
             aln_crossing <= {8{release_number}};
         end
     end
