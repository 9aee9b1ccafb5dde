--- a/rtl/ctt_lane.sv
+++ b/rtl/ctt_lane.sv
@@ -178,6 +178,7 @@
     // Elastic buffer
     // ------------------------------------------------------------------------
     logic               buffer_empty;
+    logic [5:0]         buffer_ahead;
     logic [32:0]        read_word;
     logic               lap_mismatch;
     logic               head_present;
@@ -194,6 +195,7 @@
         .read_clear       (~core_rst_q | ~link_up_sync),
         .pop              (pop),
         .empty            (buffer_empty),
+        .ahead            (buffer_ahead),
         .read_word        (read_word),
         .lap_mismatch     (lap_mismatch),
         .head_present     (head_present),
@@ -220,6 +222,7 @@
         .tower            (cfg_tower_q),
         .link_locked      (link_locked),
         .empty            (buffer_empty),
+        .ahead            (buffer_ahead),
         .read_word        (read_word),
         .lap_mismatch     (lap_mismatch),
         .head_present     (head_present),
--- a/rtl/lane_ebuf.sv
+++ b/rtl/lane_ebuf.sv
@@ -16,6 +16,7 @@
     input  logic               read_clear,
     input  logic               pop,
     output logic               empty,
+    output logic [5:0]         ahead,
     output logic [32:0]        read_word,
     output logic               lap_mismatch,
     output logic               head_present,
@@ -129,6 +130,7 @@
     logic [ENTRY_W-1:0] read_entry;
 
     assign empty        = (write_pointer_seen == read_pointer_q);
+    assign ahead        = write_pointer_seen - read_pointer_q;
     assign read_entry   = storage[read_pointer_q[ADDRESS_W-1:0]];
     assign read_word    = {read_entry[33], read_entry[31:0]};
     assign lap_mismatch = read_entry[ENTRY_W-1] ^ read_pointer_q[ADDRESS_W];
--- a/rtl/lane_unpack.sv
+++ b/rtl/lane_unpack.sv
@@ -19,6 +19,7 @@
 
     // Buffer read side
     input  logic                 empty,
+    input  logic [5:0]           ahead,
     input  logic [32:0]          read_word,
     input  logic                 lap_mismatch,
     input  logic                 head_present,
@@ -45,11 +46,20 @@
     localparam int FIRST_SAMPLE_WORD = 3;
     localparam int LAST_WORD         = FRAME_WORDS - 1;
 
+    // Word 0 of a crossing is captured at R+1. If the write of its
+    // replacement, stream word 32, is already seen through the synchronizer
+    // in the cycle after R+4, the capture may have come less than one cycle
+    // before that write, so the crossing is taken as a fill error. After
+    // three pops the read pointer is 3 words past word 0.
+    localparam int REPLACED_PHASE = 4;
+    localparam int REPLACED_AHEAD = 2 * FRAME_WORDS + 1 - 3;
+
     // ------------------------------------------------------------------------
     // Next crossings due, for discarding while out
     // ------------------------------------------------------------------------
     logic [11:0] due1_q;
     logic [11:0] due2_q;
+    logic [4:0]  phase_q;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -69,6 +79,7 @@
     logic read_now;
     logic underflow;
     logic overwrite;
+    logic replaced;
     logic fill_now;
     logic head_due;
     logic discard;
@@ -86,7 +97,8 @@
 
     // Overwritten entries, on an aligned read or an out-of-alignment discard
     assign overwrite   = (pop_read & lap_mismatch) | (discard & head_overwritten);
-    assign fill_now    = underflow | overwrite;
+    assign replaced    = aligned_now & (phase_q == 5'(REPLACED_PHASE)) & (ahead >= 6'(REPLACED_AHEAD));
+    assign fill_now    = underflow | overwrite | replaced;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -191,7 +203,6 @@
     // ------------------------------------------------------------------------
     // History shift at the 28th edge after the start
     // ------------------------------------------------------------------------
-    logic [4:0] phase_q;
     logic       last_word_ok;
     logic       last_word_seen;
 
--- a/rtl/top_aligner.sv
+++ b/rtl/top_aligner.sv
@@ -373,6 +373,10 @@
     // ------------------------------------------------------------------------
     // Status
     // ------------------------------------------------------------------------
+    // A lane's fill errors count only once the crossing counter is aligned.
+    // Before that nothing is released, and a lane that holds frames 0 and 1
+    // at its head (after a core reset that ended just after a vtx_bc0) sees
+    // them lapped by the writer.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             lane_aligned     <= '0;
@@ -382,7 +386,7 @@
         end else begin
             lane_aligned     <= aln_aligned;
             lane_locked      <= aln_locked;
-            lane_fill_error  <= aln_fill_error;
+            lane_fill_error  <= aln_fill_error & {8{aligned}};
             lane_frame_error <= sts_frame_error;
         end
     end
