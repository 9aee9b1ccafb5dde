--- a/tb/ctt_top_tb.sv
+++ b/tb/ctt_top_tb.sv
@@ -573,7 +573,7 @@
         longint latency;
 
         edge_now = core_edges;
-        if (running) begin
+        if (running && !delay_test) begin
 
             // Slot framing
             if (cand_frame === 1'b1) begin
@@ -1436,6 +1436,473 @@
     localparam longint ALL_LANES_SPREAD = 95;
 
     // ------------------------------------------------------------------------
+    // Release delay change runs
+    // ------------------------------------------------------------------------
+    // +test=delay_change writes RELEASE_DELAY in traffic once for each value
+    // of +new_release. A change is applied in the calibration gap of
+    // crossing L - 1, so L is the last crossing released with the old delay.
+    // Y is the first released with the new one, and the crossings in between
+    // give no slot. Every lane fits crossing L and crossings Y to
+    // Y + SAMPLES - 2 with its flag, so their slots are empty, and every
+    // other slot holds the model's candidates.
+    localparam int MAX_CHANGES   = 8;
+    localparam int MAX_MODEL     = 256;
+    localparam int GAP_FIRST     = 51;
+    localparam int GAP_LAST      = 53;
+    localparam int CHANGE_SPACE  = 10;
+    localparam longint OPEN_END  = 64'h7FFF_FFFF;
+
+    // The core takes a request 2 edges after it first samples it. Up to 2
+    // more are allowed, and a write whose gap starts in that span is refused.
+    localparam int TAKE_FIRST = 2;
+    localparam int TAKE_LAST  = 4;
+
+    bit     delay_test;
+    bit     change_done = 1'b0;
+    int     changes;
+    longint change_value [MAX_CHANGES + 1];
+    int     write_offset;
+    longint write_crossing;
+    int     skew_words;
+    longint early_fs;
+
+    // Release schedule and flushes
+    int     pieces;
+    longint piece_first [MAX_CHANGES + 1];
+    longint piece_last  [MAX_CHANGES + 1];
+    longint piece_delay [MAX_CHANGES + 1];
+    int     flushes;
+    longint flushed_last  [MAX_CHANGES];
+    longint rejoin_first  [MAX_CHANGES];
+
+    // Model slots
+    int           model_crossings;
+    int           model_count [MAX_MODEL];
+    logic [255:0] model_words [MAX_MODEL];
+
+    function automatic longint release_edge(longint crossing, longint delay);
+        return crossing_zero + 28 * crossing + delay;
+    endfunction
+
+    function automatic longint pclk_edge_fs(longint index);
+        return 1000 + pclk_phase_fs + index * pclk_fs;
+    endfunction
+
+    // First core edge after pclk rising edge index
+    function automatic longint core_after_pclk(longint index);
+        return core_index(pclk_edge_fs(index)) + 1;
+    endfunction
+
+    // First pclk rising edge whose next core edge is at or after core edge c
+    function automatic longint pclk_for_core(longint c);
+        longint index;
+
+        index = (core_edge_fs(c - 1) - 1000 - pclk_phase_fs) / pclk_fs - 1;
+        while (core_after_pclk(index) < c) begin
+            index++;
+        end
+        return index;
+    endfunction
+
+    function automatic int piece_of(longint crossing);
+        for (int p = 0; p < pieces; p++) begin
+            if (crossing >= piece_first[p] && crossing <= piece_last[p]) begin
+                return p;
+            end
+        end
+        return -1;
+    endfunction
+
+    function automatic longint next_released(longint crossing);
+        for (int p = 0; p < pieces; p++) begin
+            if (crossing + 1 <= piece_last[p]) begin
+                return (crossing + 1 >= piece_first[p]) ? crossing + 1 : piece_first[p];
+            end
+        end
+        return OPEN_END;
+    endfunction
+
+    function automatic longint slot_edge_of(longint crossing);
+        int p;
+
+        p = piece_of(crossing);
+        return (p < 0) ? OPEN_END : release_edge(crossing, piece_delay[p]) + OUTPUT_LAG;
+    endfunction
+
+    // Released crossing whose slot starts at this edge, or -1
+    function automatic longint slot_owner(longint edge_seen);
+        longint offset;
+
+        for (int p = 0; p < pieces; p++) begin
+            offset = edge_seen - release_edge(0, piece_delay[p]) - OUTPUT_LAG;
+            if (offset >= 0 && offset % 28 == 0 &&
+                offset / 28 >= piece_first[p] && offset / 28 <= piece_last[p]) begin
+                return offset / 28;
+            end
+        end
+        return -1;
+    endfunction
+
+    // Crossings that a slot at this edge would belong to, for the message
+    function automatic string slot_guess(longint edge_seen);
+        string  text;
+        longint offset;
+
+        text = "";
+        for (int p = 0; p < pieces; p++) begin
+            offset = edge_seen - release_edge(0, piece_delay[p]) - OUTPUT_LAG;
+            if (offset >= 0 && offset % 28 == 0) begin
+                text = {text, $sformatf(", crossing %0d with delay %0d", offset / 28, piece_delay[p])};
+            end
+        end
+        return text;
+    endfunction
+
+    function automatic bit fitted_flagged(longint crossing);
+        for (int i = 0; i < flushes; i++) begin
+            if (crossing == flushed_last[i] ||
+                (crossing >= rejoin_first[i] && crossing <= rejoin_first[i] + SAMPLES - 2)) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Slots of the delay change runs
+    // ------------------------------------------------------------------------
+    int          change_slot = -1;
+    longint      change_owner;
+    longint      next_due = 0;
+    logic [7:0]  change_valid;
+    logic [31:0] change_data [8];
+
+    task automatic check_change_slot(input longint crossing);
+        int           count;
+        int           expected_count;
+        logic [255:0] words;
+        logic [255:0] expected_words;
+
+        count = 0;
+        words = '0;
+        for (int i = 0; i < 8; i++) begin
+            if (change_valid[i] === 1'b1) begin
+                if (count != i) begin
+                    fail($sformatf("crossing %0d: cand_valid gap in slot %0d", crossing, i));
+                end
+                count++;
+                words[32 * i +: 32] = change_data[i];
+            end
+        end
+        if (crossing >= model_crossings) begin
+            fail($sformatf("crossing %0d lies past the case's %0d crossings", crossing, model_crossings));
+            return;
+        end
+        expected_count = fitted_flagged(crossing) ? 0 : model_count[crossing];
+        expected_words = fitted_flagged(crossing) ? '0 : model_words[crossing];
+        checks++;
+        crossings_checked++;
+        if (count != expected_count || words !== expected_words) begin
+            fail($sformatf("crossing %0d%s: expected %s, got %s", crossing,
+                           fitted_flagged(crossing) ? " (lane flag after a flush)" : "",
+                           words_text(expected_count, expected_words), words_text(count, words)));
+        end
+    endtask
+
+    always @(negedge core_clk) begin
+        longint edge_now;
+        longint owner;
+
+        edge_now = core_edges;
+        if (running && delay_test && !change_done) begin
+
+            // A released crossing whose slot has passed unseen
+            if (slot_edge_of(next_due) < edge_now) begin
+                fail($sformatf("crossing %0d: no slot at edge %0d, where its release with delay %0d puts it",
+                               next_due, slot_edge_of(next_due) - crossing_zero,
+                               piece_delay[piece_of(next_due)]));
+                next_due = next_released(next_due);
+            end
+
+            if (cand_frame === 1'b1) begin
+                if (change_slot >= 0) begin
+                    fail("cand_frame inside the slot of the previous crossing");
+                end
+                owner = slot_owner(edge_now);
+                if (owner < 0) begin
+                    fail($sformatf("cand_frame at edge %0d, where no crossing is released%s",
+                                   edge_now - crossing_zero, slot_guess(edge_now)));
+                end
+                else if (owner != next_due) begin
+                    fail($sformatf("slot of crossing %0d, crossing %0d expected first", owner, next_due));
+                end
+                change_owner = owner;
+                change_slot = 0;
+                if (owner >= 0) begin
+                    next_due = next_released(owner);
+                end
+            end
+            else if (cand_frame !== 1'b0) begin
+                fail($sformatf("cand_frame is %b", cand_frame));
+            end
+
+            if (cand_valid === 1'b0 && cand_data !== 32'd0) begin
+                fail($sformatf("cand_data %h without cand_valid", cand_data));
+            end
+            if (change_slot >= 0) begin
+                change_valid[change_slot] = cand_valid;
+                change_data[change_slot] = cand_data;
+                change_slot++;
+                if (change_slot == 8) begin
+                    change_slot = -1;
+                    if (change_owner >= 0) begin
+                        check_change_slot(change_owner);
+                    end
+                end
+            end
+            else if (cand_valid !== 1'b0) begin
+                fail("cand_valid outside the eight slot cycles");
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Sequence of the delay change runs
+    // ------------------------------------------------------------------------
+    // Shift of crossing 0 that ends the first write's setup phase in the
+    // core cycle before edge R + write_offset of crossing write_crossing,
+    // clear of both core edges. The pclk phase is fixed by the seed, so the
+    // crossings move instead.
+    function automatic longint write_shift(longint zero);
+        longint target;
+        longint index;
+        longint time_fs;
+
+        for (longint shift = 0; shift < 112; shift++) begin
+            target = zero + shift + 28 * write_crossing + change_value[0] + write_offset;
+            index = pclk_for_core(target);
+            time_fs = pclk_edge_fs(index);
+            if (core_after_pclk(index) == target && time_fs - core_edge_fs(target - 1) > core_fs / 8 &&
+                core_edge_fs(target) - time_fs > core_fs / 8) begin
+                return shift;
+            end
+        end
+        return -1;
+    endfunction
+
+    // Crossing L for a write that the core first samples at first_sample
+    function automatic longint flushed_at(longint first_sample, longint delay);
+        longint gap;
+
+        for (longint crossing = 0; crossing < MAX_MODEL; crossing++) begin
+            gap = release_edge(crossing, delay) + GAP_FIRST;
+            if (gap + GAP_LAST - GAP_FIRST >= first_sample + TAKE_FIRST && gap <= first_sample + TAKE_LAST) begin
+                return -1;
+            end
+            if (gap > first_sample + TAKE_LAST) begin
+                return crossing + 1;
+            end
+        end
+        return -1;
+    endfunction
+
+    // Crossing Y. After a decrease it is the fourth crossing whose edge with
+    // the new delay comes after the flush edge F. Only the gap that holds F
+    // is seen from the ports, so a delay whose edges fall inside the gap is
+    // refused with -1.
+    function automatic longint rejoin_at(longint last, longint old_delay, longint new_delay);
+        longint rejoin [2];
+        longint flush_edge;
+        int     count;
+
+        if (new_delay > old_delay) begin
+            for (longint crossing = last + 1; ; crossing++) begin
+                if (release_edge(crossing, new_delay) >= release_edge(last, old_delay) + 28) begin
+                    return crossing;
+                end
+            end
+        end
+        for (int i = 0; i < 2; i++) begin
+            flush_edge = release_edge(last - 1, old_delay) + ((i == 0) ? GAP_FIRST : GAP_LAST);
+            count = 0;
+            for (longint crossing = last + 1; ; crossing++) begin
+                if (release_edge(crossing, new_delay) > flush_edge) begin
+                    count++;
+                end
+                if (count == 4) begin
+                    rejoin[i] = crossing;
+                    break;
+                end
+            end
+        end
+        return (rejoin[0] == rejoin[1]) ? rejoin[0] : -1;
+    endfunction
+
+    // APB access whose setup phase ends at pclk rising edge index
+    task automatic placed_access(input apb_op_t op, input longint index, output longint first_sample,
+                                 output longint done);
+        op.not_before = index;
+        apb_queue.push_back(op);
+        apb_idle_wait();
+        first_sample = core_after_pclk(apb_current_start);
+        done = core_edges;
+        checks++;
+        if (apb_current_start != index) begin
+            fail($sformatf("%s: setup phase ended at pclk edge %0d, planned %0d", op.label,
+                           apb_current_start, index));
+        end
+    endtask
+
+    task automatic delay_change_run();
+        longint  crossing;
+        longint  old_delay;
+        longint  new_delay;
+        longint  index;
+        longint  first_sample;
+        longint  done;
+        longint  last;
+        longint  first;
+        longint  status_sample;
+        longint  end_edge;
+        apb_op_t op;
+
+        // Model slots
+        model_crossings = segment_count[0];
+        if (model_crossings > MAX_MODEL) begin
+            fail("case has more crossings than the bench keeps");
+        end
+        for (int x = 0; x < MAX_MODEL; x++) begin
+            model_count[x] = -1;
+            model_words[x] = '0;
+        end
+        for (int i = 0; i < expect_count; i++) begin
+            crossing = longint'(expect_mem[i][319:304]);
+            if (crossing < MAX_MODEL) begin
+                if (model_count[crossing] >= 0) begin
+                    fail($sformatf("case lists two slots for crossing %0d", crossing));
+                end
+                model_count[crossing] = int'(expect_mem[i][263:256]);
+                model_words[crossing] = expect_mem[i][255:0];
+            end
+        end
+        for (int x = 0; x < MAX_MODEL; x++) begin
+            if (model_count[x] < 0) begin
+                model_count[x] = 0;
+            end
+        end
+
+        // Lane errors before the first write
+        while (core_edges < release_edge(2, change_value[0])) begin
+            @(negedge core_clk);
+        end
+        apb_queue.push_back(make_op(1'b0, REG_ERRORS, 32'h0, 32'hFFFF00, EXPECT_OK,
+                                    "ERRORS before the first write"));
+        apb_idle_wait();
+
+        crossing = write_crossing;
+        for (int step = 1; step <= changes; step++) begin
+            old_delay = change_value[step - 1];
+            new_delay = change_value[step];
+
+            // Write placed against the release of the crossing
+            if (step == 1) begin
+                index = pclk_for_core(release_edge(crossing, old_delay) + write_offset);
+            end
+            else begin
+                index = pclk_for_core(release_edge(crossing, old_delay) + 2);
+            end
+            first_sample = core_after_pclk(index);
+            last = flushed_at(first_sample, old_delay);
+            if (last < 0) begin
+                fail($sformatf("write %0d: a gap starts while the core takes the write", step));
+                return;
+            end
+            first = last;
+            if (new_delay != old_delay) begin
+                first = rejoin_at(last, old_delay, new_delay);
+                if (first < 0) begin
+                    fail($sformatf("%0d to %0d: the first new release depends on the flush edge inside the gap",
+                                   old_delay, new_delay));
+                    return;
+                end
+                piece_last[pieces - 1] = last;
+                piece_first[pieces] = first;
+                piece_last[pieces] = OPEN_END;
+                piece_delay[pieces] = new_delay;
+                pieces++;
+                flushed_last[flushes] = last;
+                rejoin_first[flushes] = first;
+                flushes++;
+            end
+            if (first + SAMPLES >= model_crossings) begin
+                fail($sformatf("write %0d: crossing %0d lies past the case", step, first + SAMPLES));
+                return;
+            end
+            op = make_op(1'b1, REG_RELEASE_DELAY, 32'(new_delay), 32'h1FF, EXPECT_OK,
+                         $sformatf("RELEASE_DELAY write of %0d", new_delay));
+            placed_access(op, index, first_sample, done);
+            checks++;
+            if (new_delay != old_delay && done <= release_edge(last - 1, old_delay) + GAP_FIRST) begin
+                fail($sformatf("write of %0d acknowledged at edge %0d, before its gap at %0d", new_delay,
+                               done - crossing_zero, release_edge(last - 1, old_delay) + GAP_FIRST - crossing_zero));
+            end
+
+            // STATUS in crossing Y, or at once after a write of the same value
+            if (new_delay != old_delay) begin
+                index = pclk_for_core(release_edge(first, new_delay) + 2);
+                if (index <= pclk_edges) begin
+                    index = pclk_edges + 1;
+                end
+            end
+            else begin
+                index = pclk_edges + 1;
+            end
+            op = make_op(1'b0, REG_STATUS, 32'h1FFFF, 32'h1FFFF, EXPECT_OK,
+                         $sformatf("STATUS after the write of %0d", new_delay));
+            placed_access(op, index, status_sample, done);
+            status_sample += TAKE_FIRST;
+            if (new_delay != old_delay) begin
+                $display("DELAY %0d to %0d: write sampled at edge R + %0d of crossing %0d, last old release %0d, first new release %0d, STATUS taken at edge R + %0d of crossing %0d",
+                         old_delay, new_delay, first_sample - release_edge(crossing, old_delay), crossing,
+                         last, first, (status_sample - release_edge(0, new_delay)) % 28,
+                         (status_sample - release_edge(0, new_delay)) / 28);
+                checks++;
+                if (new_delay < old_delay && status_sample + TAKE_LAST - TAKE_FIRST >= release_edge(first + 1, new_delay)) begin
+                    fail($sformatf("STATUS read at edge R + %0d of crossing %0d, after crossing %0d",
+                                   status_sample - release_edge(first, new_delay), first, first));
+                end
+            end
+            else begin
+                $display("DELAY %0d to %0d: write sampled at edge R + %0d of crossing %0d, no flush",
+                         old_delay, new_delay, first_sample - release_edge(crossing, old_delay), crossing);
+            end
+
+            // No fill error so far. The flush of a change leaves frame errors,
+            // which are cleared, and a write of the same value leaves none.
+            apb_queue.push_back(make_op(1'b0, REG_ERRORS, 32'h0, (new_delay != old_delay) ? 32'hFF00 : 32'hFFFF00,
+                                        EXPECT_OK, $sformatf("ERRORS after the write of %0d", new_delay)));
+            apb_queue.push_back(make_op(1'b1, REG_ERRORS, 32'hFFFF00, 32'hFFFFFFFF, EXPECT_OK,
+                                        "ERRORS clear"));
+            apb_idle_wait();
+
+            // Next write
+            crossing = (core_edges - release_edge(0, new_delay)) / 28 + 2;
+            if (crossing < first + CHANGE_SPACE) begin
+                crossing = first + CHANGE_SPACE;
+            end
+        end
+
+        // Every slot up to crossing Y + SAMPLES of the last change
+        end_edge = slot_edge_of(first + SAMPLES) + 8;
+        while (core_edges < end_edge) begin
+            @(negedge core_clk);
+        end
+        apb_queue.push_back(make_op(1'b0, REG_ERRORS, 32'h0, 32'hFFFF00, EXPECT_OK, "ERRORS at the end"));
+        apb_idle_wait();
+        change_done = 1'b1;
+    endtask
+
+    // ------------------------------------------------------------------------
     // Deskew campaign line
     // ------------------------------------------------------------------------
     task automatic report_deskew(input int offsets [LANES], input string release_text);
@@ -1501,6 +1968,10 @@
         // A replaced-word run takes its case from the class of its D - T.
         case_name = (test_name == "deskew" || test_name == "scan_hunt") ? "deskew_min" : test_name;
         prefix = {"tests/cases/top_", case_name, "_"};
+        delay_test = (test_name == "delay_change");
+        if (delay_test) begin
+            prefix = "tests/cases/eco2/top_delay_change_";
+        end
         keep_reset_delay = 1'b0;
         if (test_name == "bc0_missed") begin
             prefix = "tests/eco/cases/top_bc0_missed_";
@@ -1671,6 +2142,77 @@
                      real'(forced_arrival_fs) / real'(core_fs),
                      real'(forced_delay * core_fs - forced_arrival_fs) / real'(core_fs));
         end
+
+        // Delay change runs: the case's earliest link at +early_arrival, one
+        // link +skew words later and the others in between, at any phase
+        if (delay_test) begin
+            real   arrival;
+            string text;
+            int    position;
+            int    value;
+
+            arrival = 20.0;
+            void'($value$plusargs("early_arrival=%f", arrival));
+            early_fs = longint'(arrival * real'(core_fs));
+            skew_words = 0;
+            void'($value$plusargs("skew=%d", skew_words));
+            if (skew_words < 0 || skew_words > 24) begin
+                $display("BENCH FAIL %s: +skew=%0d is not 0 to 24 words", test_name, skew_words);
+                $finish;
+            end
+            lane_high = (earliest_lane + 1 + int'(next_random() % (LANES - 1))) % LANES;
+            for (int k = 0; k < LANES; k++) begin
+                arrival_fs[k] = early_fs;
+                if (k == lane_high) begin
+                    arrival_fs[k] += longint'(skew_words) * rx_fs;
+                end
+                else if (k != earliest_lane && skew_words > 0) begin
+                    arrival_fs[k] += longint'(next_random() % 32'(skew_words * rx_fs + 1));
+                end
+                offsets[k] = int'((arrival_fs[k] - early_fs) / rx_fs);
+            end
+
+            // +new_release=D1,D2,... and the first write's timing. before ends
+            // its setup phase in the core cycle before the release edge of
+            // crossing +write_crossing, after in the second cycle after it
+            // and mid in the eighth. A number gives that offset.
+            changes = 0;
+            text = "";
+            void'($value$plusargs("new_release=%s", text));
+            position = 0;
+            while (position < text.len() && changes < MAX_CHANGES) begin
+                if ($sscanf(text.substr(position, text.len() - 1), "%d", value) != 1) begin
+                    break;
+                end
+                changes++;
+                change_value[changes] = value;
+                while (position < text.len() && text[position] != ",") begin
+                    position++;
+                end
+                position++;
+            end
+            if (changes == 0) begin
+                $display("BENCH FAIL %s: needs +new_release=D or a list D1,D2,...", test_name);
+                $finish;
+            end
+            text = "mid";
+            void'($value$plusargs("write=%s", text));
+            case (text)
+                "before": write_offset = 0;
+                "after":  write_offset = 2;
+                "mid":    write_offset = 8;
+                default: begin
+                    if ($sscanf(text, "%d", write_offset) != 1) begin
+                        $display("BENCH FAIL %s: +write=%s is not before, after, mid or an edge offset",
+                                 test_name, text);
+                        $finish;
+                    end
+                end
+            endcase
+            write_crossing = 8;
+            void'($value$plusargs("write_crossing=%d", write_crossing));
+        end
+
         delay_modes[0] = int'(param_mem[11]);
         delay_modes[1] = int'(param_mem[12]);
         release_text = "";
@@ -1691,6 +2233,21 @@
                                release_delay[i], legal_low, legal_high));
             end
         end
+        if (delay_test) begin
+            change_value[0] = release_delay[0];
+            for (int i = 1; i <= changes; i++) begin
+                checks++;
+                if (change_value[i] < legal_low || change_value[i] > legal_high || change_value[i] < 32) begin
+                    fail($sformatf("new release delay %0d outside the legal range %0d to %0d",
+                                   change_value[i], legal_low, legal_high));
+                end
+            end
+            pieces = 1;
+            piece_first[0] = 0;
+            piece_last[0] = OPEN_END;
+            piece_delay[0] = release_delay[0];
+            flushes = 0;
+        end
 
         for (int i = 0; i < setup_count; i++) begin
             if (keep_reset_delay && int'(setup_mem[i][103:96]) == EV_WRITE_DELAY) begin
@@ -1703,6 +2260,13 @@
         // Crossing 0, and each link clock restarted so that word 0 of
         // crossing 0 arrives at its chosen time
         crossing_zero = core_edges + 28 * (2 - first_slot) + 160;
+        if (delay_test) begin
+            target = write_shift(crossing_zero);
+            if (target < 0) begin
+                fail("no placement of crossing 0 puts the first write at its edge");
+            end
+            crossing_zero += target;
+        end
         for (int k = 0; k < LANES; k++) begin
             rx_first_fs[k] = core_edge_fs(crossing_zero) + arrival_fs[k]
                              + (16 * stream_base[k] - LINK_LEAD) * rx_fs;
@@ -1713,7 +2277,10 @@
         running = 1'b1;
 
         // Timeline
-        for (int i = 0; i < event_count; i++) begin
+        if (delay_test) begin
+            delay_change_run();
+        end
+        for (int i = 0; i < event_count && !delay_test; i++) begin
             target = slot_edge(longint'($signed(event_mem[i][127:112])),
                                longint'(event_mem[i][111:104]));
             while (core_edges < target) begin
--- a/design.json
+++ b/design.json
@@ -151,7 +151,7 @@
     "plusargs": [
       "+test=deskew_min",
       "+test=deskew_max",
-      "+test=deskew +seed=2 +release=mid",
+      "+test=delay_change +early_arrival=20.0 +skew=16 +release=74 +new_release=55,74,74,73",
       "+test=resets",
       "+test=apb_traffic",
       "+test=vertex",
