--- a/tb/ctt_top_tb.sv
+++ b/tb/ctt_top_tb.sv
@@ -1457,6 +1457,22 @@
     localparam int TAKE_FIRST = 2;
     localparam int TAKE_LAST  = 4;
 
+    // +test=delay_flush places its first write so that the core takes it at
+    // gap edge R + 50, 51 or 52 (+take). The placement counts 4 edges from
+    // the first sample of the request to the take, the end of the span
+    // above, which is what the RTL takes when the gap is already open. The
+    // take itself is measured at the lane ports by tb/flush_take_check.sv.
+    // Every later write is sent as soon as the one before it completes, so
+    // it waits through that write's restart.
+    localparam int TAKE_EDGE_FIRST = 50;
+    localparam int TAKE_EDGE_LAST  = 52;
+    localparam int REQUEST_TO_TAKE = 4;
+    localparam int TAKE_TO_FLUSH   = 3;
+
+    bit         flush_test;
+    int         take_offset;
+    logic [7:0] frame_errors_due;
+
     bit     delay_test;
     bit     change_done = 1'b0;
     int     changes;
@@ -1568,6 +1584,19 @@
         return 1'b0;
     endfunction
 
+    // L or Y + n of the latest flush that flags a crossing, for the messages
+    function automatic string flagged_name(longint crossing);
+        for (int i = flushes - 1; i >= 0; i--) begin
+            if (crossing >= rejoin_first[i] && crossing <= rejoin_first[i] + SAMPLES - 2) begin
+                return (crossing == rejoin_first[i]) ? "Y" : $sformatf("Y + %0d", crossing - rejoin_first[i]);
+            end
+            if (crossing == flushed_last[i]) begin
+                return "L";
+            end
+        end
+        return "";
+    endfunction
+
     // ------------------------------------------------------------------------
     // Slots of the delay change runs
     // ------------------------------------------------------------------------
@@ -1604,7 +1633,8 @@
         crossings_checked++;
         if (count != expected_count || words !== expected_words) begin
             fail($sformatf("crossing %0d%s: expected %s, got %s", crossing,
-                           fitted_flagged(crossing) ? " (lane flag after a flush)" : "",
+                           fitted_flagged(crossing) ? $sformatf(" (lane flag after a flush, %s)",
+                                                                flagged_name(crossing)) : "",
                            words_text(expected_count, expected_words), words_text(count, words)));
         end
     endtask
@@ -1738,6 +1768,71 @@
         return (rejoin[0] == rejoin[1]) ? rejoin[0] : -1;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Takes of the flush runs
+    // ------------------------------------------------------------------------
+    // Edge that takes a write whose request the core first samples at
+    // first_sample. It lies in the gap of the first released crossing whose
+    // gap is still open then, which is returned in crossing.
+    function automatic longint gap_take(longint first_sample, output longint crossing);
+        longint gap;
+
+        crossing = 0;
+        while (crossing < MAX_MODEL) begin
+            gap = slot_edge_of(crossing) - OUTPUT_LAG + TAKE_EDGE_FIRST;
+            if (gap + TAKE_EDGE_LAST - TAKE_EDGE_FIRST >= first_sample + REQUEST_TO_TAKE) begin
+                return (gap > first_sample + REQUEST_TO_TAKE) ? gap : first_sample + REQUEST_TO_TAKE;
+            end
+            crossing = next_released(crossing);
+        end
+        return -1;
+    endfunction
+
+    // Crossing Y for a flush at edge F. After a decrease it is the fourth
+    // crossing whose edge with the new delay comes after F.
+    function automatic longint rejoin_after(longint last, longint old_delay, longint new_delay,
+                                            longint flush_edge);
+        int count;
+
+        if (new_delay > old_delay) begin
+            return rejoin_at(last, old_delay, new_delay);
+        end
+        count = 0;
+        for (longint crossing = last + 1; crossing < MAX_MODEL; crossing++) begin
+            if (release_edge(crossing, new_delay) > flush_edge) begin
+                count++;
+                if (count == 4) begin
+                    return crossing;
+                end
+            end
+        end
+        return -1;
+    endfunction
+
+    function automatic string edge_text(longint offset);
+        return (offset < 0) ? $sformatf("R - %0d", -offset) : $sformatf("R + %0d", offset);
+    endfunction
+
+    // The planned take of a write. The edge that takes it is measured at the
+    // lane ports by tb/flush_take_check.sv, which the flush runs bind into
+    // the top and which prints its own verdict.
+    task automatic check_take(input int step, input longint first_sample, input longint gap_crossing,
+                              input longint planned, input longint last, input longint first);
+        longint gap_release;
+
+        gap_release = slot_edge_of(gap_crossing) - OUTPUT_LAG;
+        $display("TAKE %0d to %0d: write %0d sampled at edge %s and planned at edge %s of crossing %0d, F at %s, last old release %0d, first new release %0d",
+                 change_value[step - 1], change_value[step], step, edge_text(first_sample - gap_release),
+                 edge_text(planned - gap_release), gap_crossing, edge_text(planned + TAKE_TO_FLUSH - gap_release),
+                 last, first);
+        if (step == 1 && planned - gap_release != take_offset) begin
+            fail($sformatf("write 1 planned at edge %s, +take=%0d", edge_text(planned - gap_release), take_offset));
+        end
+        if (planned - gap_release < TAKE_EDGE_LAST) begin
+            frame_errors_due = 8'hFF;
+        end
+    endtask
+
     // APB access whose setup phase ends at pclk rising edge index
     task automatic placed_access(input apb_op_t op, input longint index, output longint first_sample,
                                  output longint done);
@@ -1764,6 +1859,8 @@
         longint  first;
         longint  status_sample;
         longint  end_edge;
+        longint  take_edge;
+        longint  gap_crossing;
         apb_op_t op;
 
         // Model slots
@@ -1808,18 +1905,38 @@
             if (step == 1) begin
                 index = pclk_for_core(release_edge(crossing, old_delay) + write_offset);
             end
+            else if (flush_test) begin
+                index = pclk_edges + 1;
+            end
             else begin
                 index = pclk_for_core(release_edge(crossing, old_delay) + 2);
             end
             first_sample = core_after_pclk(index);
-            last = flushed_at(first_sample, old_delay);
+
+            // A flush run knows its take edge, and a later write must still
+            // find the restart of the one before it running
+            if (flush_test) begin
+                if (step > 1 && first_sample >= release_edge(first, old_delay)) begin
+                    fail($sformatf("write %0d sampled at edge %0d, after crossing Y %0d of write %0d at %0d", step,
+                                   first_sample - crossing_zero, first, step - 1,
+                                   release_edge(first, old_delay) - crossing_zero));
+                    return;
+                end
+                take_edge = gap_take(first_sample, gap_crossing);
+                crossing = gap_crossing;
+                last = gap_crossing + 1;
+            end
+            else begin
+                last = flushed_at(first_sample, old_delay);
+            end
             if (last < 0) begin
                 fail($sformatf("write %0d: a gap starts while the core takes the write", step));
                 return;
             end
             first = last;
             if (new_delay != old_delay) begin
-                first = rejoin_at(last, old_delay, new_delay);
+                first = flush_test ? rejoin_after(last, old_delay, new_delay, take_edge + TAKE_TO_FLUSH)
+                                   : rejoin_at(last, old_delay, new_delay);
                 if (first < 0) begin
                     fail($sformatf("%0d to %0d: the first new release depends on the flush edge inside the gap",
                                    old_delay, new_delay));
@@ -1846,6 +1963,12 @@
                 fail($sformatf("write of %0d acknowledged at edge %0d, before its gap at %0d", new_delay,
                                done - crossing_zero, release_edge(last - 1, old_delay) + GAP_FIRST - crossing_zero));
             end
+            if (flush_test) begin
+                check_take(step, first_sample, gap_crossing, take_edge, last, first);
+                if (step < changes) begin
+                    continue;
+                end
+            end
 
             // STATUS in crossing Y, or at once after a write of the same value
             if (new_delay != old_delay) begin
@@ -1862,8 +1985,8 @@
             placed_access(op, index, status_sample, done);
             status_sample += TAKE_FIRST;
             if (new_delay != old_delay) begin
-                $display("DELAY %0d to %0d: write sampled at edge R + %0d of crossing %0d, last old release %0d, first new release %0d, STATUS taken at edge R + %0d of crossing %0d",
-                         old_delay, new_delay, first_sample - release_edge(crossing, old_delay), crossing,
+                $display("DELAY %0d to %0d: write sampled at edge %s of crossing %0d, last old release %0d, first new release %0d, STATUS taken at edge R + %0d of crossing %0d",
+                         old_delay, new_delay, edge_text(first_sample - release_edge(crossing, old_delay)), crossing,
                          last, first, (status_sample - release_edge(0, new_delay)) % 28,
                          (status_sample - release_edge(0, new_delay)) / 28);
                 checks++;
@@ -1879,8 +2002,16 @@
 
             // No fill error so far. The flush of a change leaves frame errors,
             // which are cleared, and a write of the same value leaves none.
-            apb_queue.push_back(make_op(1'b0, REG_ERRORS, 32'h0, (new_delay != old_delay) ? 32'hFF00 : 32'hFFFF00,
-                                        EXPECT_OK, $sformatf("ERRORS after the write of %0d", new_delay)));
+            // A flush run expects a frame error of every lane exactly when a
+            // write cut its crossing L.
+            if (flush_test) begin
+                apb_queue.push_back(make_op(1'b0, REG_ERRORS, {8'd0, frame_errors_due, 16'd0}, 32'hFFFF00,
+                                            EXPECT_OK, $sformatf("ERRORS after the write of %0d", new_delay)));
+            end
+            else begin
+                apb_queue.push_back(make_op(1'b0, REG_ERRORS, 32'h0, (new_delay != old_delay) ? 32'hFF00 : 32'hFFFF00,
+                                            EXPECT_OK, $sformatf("ERRORS after the write of %0d", new_delay)));
+            end
             apb_queue.push_back(make_op(1'b1, REG_ERRORS, 32'hFFFF00, 32'hFFFFFFFF, EXPECT_OK,
                                         "ERRORS clear"));
             apb_idle_wait();
@@ -1968,7 +2099,8 @@
         // A replaced-word run takes its case from the class of its D - T.
         case_name = (test_name == "deskew" || test_name == "scan_hunt") ? "deskew_min" : test_name;
         prefix = {"tests/cases/top_", case_name, "_"};
-        delay_test = (test_name == "delay_change");
+        flush_test = (test_name == "delay_flush");
+        delay_test = (test_name == "delay_change") || flush_test;
         if (delay_test) begin
             prefix = "tests/cases/eco2/top_delay_change_";
         end
@@ -2211,6 +2343,19 @@
             endcase
             write_crossing = 8;
             void'($value$plusargs("write_crossing=%d", write_crossing));
+
+            // A flush run places its first write by its take edge
+            frame_errors_due = 8'h00;
+            if (flush_test) begin
+                take_offset = TAKE_EDGE_LAST;
+                void'($value$plusargs("take=%d", take_offset));
+                if (take_offset < TAKE_EDGE_FIRST || take_offset > TAKE_EDGE_LAST) begin
+                    $display("BENCH FAIL %s: +take=%0d is not a gap edge from %0d to %0d", test_name,
+                             take_offset, TAKE_EDGE_FIRST, TAKE_EDGE_LAST);
+                    $finish;
+                end
+                write_offset = take_offset - REQUEST_TO_TAKE;
+            end
         end
 
         delay_modes[0] = int'(param_mem[11]);
@@ -2241,6 +2386,9 @@
                     fail($sformatf("new release delay %0d outside the legal range %0d to %0d",
                                    change_value[i], legal_low, legal_high));
                 end
+                if (flush_test && change_value[i] == change_value[i - 1]) begin
+                    fail($sformatf("write %0d of a flush run repeats the delay %0d", i, change_value[i]));
+                end
             end
             pieces = 1;
             piece_first[0] = 0;
--- a/tb/flush_take_check.sv
+++ b/tb/flush_take_check.sv
@@ -0,0 +1,95 @@
+// ----------------------------------------------------------------------------
+// flush_take_check.sv : gap edge that takes each RELEASE_DELAY write
+// ----------------------------------------------------------------------------
+`timescale 1ns/1fs
+
+module flush_take_check #(
+    parameter int LANES = 8
+) (
+    input logic             clk,
+    input logic [LANES-1:0] release_seen,
+    input logic [LANES-1:0] flush_seen
+);
+
+    // The lanes sample a flush three edges after the core takes the write,
+    // and the last release before a take in the gap of crossing X is that of
+    // X + 1, 28 edges after X's
+    localparam int TAKE_TO_FLUSH = 3;
+    localparam int CROSSING      = 28;
+    localparam int LATER_TAKE    = 50;
+
+    longint edges = 0;
+    longint last_release = -1;
+    int     takes = 0;
+    int     errors = 0;
+    int     planned = 52;
+
+    // +take_check overrides the planned edge, for the check's own test
+    initial begin
+        void'($value$plusargs("take=%d", planned));
+        void'($value$plusargs("take_check=%d", planned));
+    end
+
+    // Only the writes of the bench's traffic count, from the first release
+    // after its set-up to the end of its changes
+    logic traffic;
+
+    assign traffic = ctt_top_tb.running && ctt_top_tb.flush_test && !ctt_top_tb.change_done;
+
+    always @(posedge clk) begin
+        edges <= edges + 1;
+        if (!traffic) begin
+            last_release <= -1;
+        end
+        else if (release_seen === '1) begin
+            last_release <= edges;
+        end
+        else if (release_seen !== '0) begin
+            $display("FLUSH TAKE: releases %b across the lanes at edge %0d", release_seen, edges);
+            errors++;
+        end
+        if (traffic && last_release >= 0) begin
+            if (flush_seen === '1) begin
+                takes++;
+                check(takes, edges - TAKE_TO_FLUSH - last_release + CROSSING);
+            end
+            else if (flush_seen !== '0) begin
+                $display("FLUSH TAKE: flushes %b across the lanes at edge %0d", flush_seen, edges);
+                errors++;
+            end
+        end
+    end
+
+    // The first write is taken at the planned edge, every later one at the
+    // first edge of a gap, because it waits through the restart before it
+    task automatic check(input int take, input longint offset);
+        int expected;
+
+        expected = (take == 1) ? planned : LATER_TAKE;
+        $display("FLUSH TAKE %0d at edge R + %0d, planned R + %0d", take, offset, expected);
+        if (offset != expected) begin
+            errors++;
+        end
+    endtask
+
+    final begin
+        if (takes == 0) begin
+            $display("FLUSH TAKE FAIL: no flush reached the lanes");
+        end
+        else if (errors != 0) begin
+            $display("FLUSH TAKE FAIL: %0d of %0d takes or lane samples wrong", errors, takes);
+        end
+        else begin
+            $display("FLUSH TAKE PASS: %0d takes", takes);
+        end
+    end
+
+endmodule
+
+bind ctt_top flush_take_check u_flush_take_check (
+    .clk          (core_clk),
+    .release_seen ({u_lane7.aln_start, u_lane6.aln_start, u_lane5.aln_start, u_lane4.aln_start,
+                    u_lane3.aln_start, u_lane2.aln_start, u_lane1.aln_start, u_lane0.aln_start}),
+    .flush_seen   ({u_lane7.aln_flush, u_lane6.aln_flush, u_lane5.aln_flush, u_lane4.aln_flush,
+                    u_lane3.aln_flush, u_lane2.aln_flush, u_lane1.aln_flush, u_lane0.aln_flush})
+);
--- a/design.json
+++ b/design.json
@@ -151,7 +151,7 @@
     "plusargs": [
       "+test=deskew_min",
       "+test=deskew_max",
-      "+test=delay_change +early_arrival=20.0 +skew=16 +release=74 +new_release=55,74,74,73",
+      "+test=delay_flush +early_arrival=20.0 +skew=16 +release=74 +new_release=72,55 +take=52",
       "+test=resets",
       "+test=apb_traffic",
       "+test=vertex",
