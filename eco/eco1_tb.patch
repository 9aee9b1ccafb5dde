--- a/tb/ctt_lane_tb.sv
+++ b/tb/ctt_lane_tb.sv
@@ -14,12 +14,14 @@
     localparam int MAX_LOCKS     = 16;
     localparam int STEPS         = 25;
 
-    localparam int DELAY_RANDOM = 0;
-    localparam int DELAY_MIN    = 1;
-    localparam int DELAY_MAX    = 2;
-    localparam int DELAY_LOW    = 3;
-    localparam int DELAY_HIGH   = 4;
-    localparam int DELAY_MID    = 5;
+    localparam int DELAY_RANDOM   = 0;
+    localparam int DELAY_MIN      = 1;
+    localparam int DELAY_MAX      = 2;
+    localparam int DELAY_LOW      = 3;
+    localparam int DELAY_HIGH     = 4;
+    localparam int DELAY_MID      = 5;
+    localparam int DELAY_FORCED   = 6;
+    localparam int DELAY_REPLACED = 7;
 
     localparam int LINK_BASE  = 10;
     localparam int FIT_LAG    = 54;
@@ -28,6 +30,24 @@
     // Scan load run: crossing whose last words are loaded by the pulse
     localparam int SCAN_CROSSING = 20;
 
+    // Replaced-word runs: classes of D - T, the frame that follows a phase
+    // move's link reset and the edge of the check's fill error
+    localparam int MAX_POINTS   = 32;
+    localparam int LAG_LEGAL    = 0;
+    localparam int LAG_EITHER   = 1;
+    localparam int LAG_UNSAFE   = 2;
+    localparam int MOVE_FRAME   = 16;
+    localparam int REPLACED_AT  = 6;
+
+    // D - T of the sweep at D = 76, arrivals at the reset value D = 64, and
+    // arrival, D and early move of each phase move
+    localparam real SWEEP_LAGS [19] = '{54.0, 54.5, 54.75, 54.8, 55.0, 55.5, 55.75, 55.8, 56.2,
+                                        56.75, 56.85, 56.95, 57.05, 57.15, 57.25, 57.35, 57.45,
+                                        58.0, 60.0};
+    localparam real RESET_ARRIVALS [5] = '{6.56, 6.75, 6.95, 7.1, 7.27};
+    localparam real MOVES [5][3] = '{'{20.0, 74.0, 1.75}, '{20.0, 74.0, 0.3}, '{20.3, 74.0, 1.0},
+                                     '{20.0, 75.0, 1.75}, '{20.25, 75.0, 1.75}};
+
     // ------------------------------------------------------------------------
     // Case data
     // ------------------------------------------------------------------------
@@ -37,6 +57,14 @@
     logic [47:0]  fit_mem    [0:MAX_CROSSINGS*STEPS-1];
     logic [31:0]  window_mem [0:MAX_CROSSINGS-1];
     logic [31:0]  lock_mem   [0:MAX_LOCKS-1];
+    logic [35:0]  stream_case [0:MAX_STREAM-1];
+
+    // Forced arrival, release delay and early phase move of each phase
+    longint point_arrival_fs [0:MAX_POINTS-1];
+    longint point_delay      [0:MAX_POINTS-1];
+    longint point_move_fs    [0:MAX_POINTS-1];
+    int     points;
+    int     point;
 
     string test_name;
     int    seed;
@@ -65,12 +93,22 @@
         end
     end
 
+    // The clock is held low once after rising edge stretch_after, to place
+    // a forced arrival or a phase move. Later edges come stretch_fs after
+    // their plain times, earlier ones stretch_base_fs.
+    longint stretch_after   = 64'h7FFF_FFFF_FFFF;
+    longint stretch_fs      = 0;
+    longint stretch_base_fs = 0;
+
     initial begin
         #0.001;
         #(real'(rx_phase_fs) / 1.0e6);
         forever begin
             rx_clk = ~rx_clk;
             #(real'(rx_fs / 2) / 1.0e6);
+            if (rx_clk == 1'b0 && rx_count == stretch_after + 1) begin
+                #(real'(stretch_fs - stretch_base_fs) / 1.0e6);
+            end
         end
     end
 
@@ -80,7 +118,7 @@
     endfunction
 
     function automatic longint rx_edge_fs(longint index);
-        return 1000 + rx_phase_fs + index * rx_fs;
+        return 1000 + rx_phase_fs + index * rx_fs + ((index > stretch_after) ? stretch_fs : stretch_base_fs);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -198,10 +236,24 @@
     int     frame_errors;
     int     aligned_seen;
     int     current_phase;
+    int     current_point;
     int     valid_crossings;
 
     logic [47:0] seen_fit [0:STEPS-1];
 
+    // D - T before and after a phase move, and what each crossing showed
+    longint lag_fs;
+    longint moved_lag_fs;
+    bit     moving;
+    bit     fill_in_read   [0:MAX_CROSSINGS-1];
+    bit     fill_at_check  [0:MAX_CROSSINGS-1];
+    bit     aligned_early  [0:MAX_CROSSINGS-1];
+    int     first_fill     [0:MAX_CROSSINGS-1];
+    int     fill_from;
+    int     fill_to;
+    int     unsafe_reads;
+    int     checked_fills;
+
     // Read pacing, r(j) = floor(7j/4)
     function automatic bit read_slot(longint offset);
         for (int j = 0; j < 16; j++) begin
@@ -213,6 +265,48 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Classes of D - T
+    // ------------------------------------------------------------------------
+    // Up to 54 cycles the lane must be model-exact. Above 55.75 a word could
+    // be captured less than one cycle before the writer replaces it, so every
+    // crossing must end with a fill error. In between either is allowed.
+    function automatic int lag_class(longint lag);
+        if (lag <= 54 * core_fs) begin
+            return LAG_LEGAL;
+        end
+        if (lag <= core_fs * 223 / 4) begin
+            return LAG_EITHER;
+        end
+        return LAG_UNSAFE;
+    endfunction
+
+    // Crossings next to the link reset of a phase move may go either way
+    function automatic int crossing_class(longint crossing);
+        if (!moving || crossing < MOVE_FRAME - 4) begin
+            return lag_class(lag_fs);
+        end
+        if (crossing < MOVE_FRAME + 4) begin
+            return LAG_EITHER;
+        end
+        return lag_class(moved_lag_fs);
+    endfunction
+
+    function automatic longint crossing_lag(longint crossing);
+        return (moving && crossing >= MOVE_FRAME) ? moved_lag_fs : lag_fs;
+    endfunction
+
+    function automatic string lag_text(longint lag);
+        return $sformatf("%0.3f", real'(lag) / real'(core_fs));
+    endfunction
+
+    // Rising edges after edge index after come extra_fs later
+    task automatic schedule_stretch(input longint after, input longint extra_fs);
+        stretch_base_fs = stretch_fs;
+        stretch_fs      = stretch_fs + extra_fs;
+        stretch_after   = after;
+    endtask
+
+    // ------------------------------------------------------------------------
     // Link side, driven on the falling edge for the next rising edge
     // ------------------------------------------------------------------------
     always @(posedge rx_clk) begin
@@ -337,7 +431,7 @@
         longint crossing;
         longint position;
 
-        if (delay_mode == DELAY_LOW || delay_mode == DELAY_HIGH) begin
+        if (delay_mode == DELAY_LOW) begin
             return;
         end
         offset = edge_now - crossing_zero - release_delay;
@@ -346,7 +440,11 @@
         end
         crossing = offset / 28;
         position = offset % 28;
-        if (crossing >= crossings || window_mem[crossing][2] !== 1'b1) begin
+        if (crossing < crossings && position == 3) begin
+            aligned_early[crossing] = (aln_aligned === 1'b1);
+        end
+        if (crossing >= crossings || window_mem[crossing][2] !== 1'b1 ||
+            crossing_class(crossing) != LAG_LEGAL) begin
             return;
         end
         if (position == 0) begin
@@ -379,6 +477,15 @@
         end
         if (aln_fill_error === 1'b1) begin
             fill_error_edge = edge_now;
+            if (offset >= 0 && offset / 28 < crossings) begin
+                if (!fill_in_read[offset / 28]) begin
+                    first_fill[offset / 28] = int'(offset % 28);
+                end
+                fill_in_read[offset / 28] = 1'b1;
+                if (offset % 28 == REPLACED_AT) begin
+                    fill_at_check[offset / 28] = 1'b1;
+                end
+            end
         end
     endtask
 
@@ -391,12 +498,15 @@
         longint position;
         logic [1:0] expected;
 
-        if (delay_mode == DELAY_LOW || delay_mode == DELAY_HIGH) begin
+        if (delay_mode == DELAY_LOW) begin
             return;
         end
         offset = edge_now - crossing_zero - release_delay - 27;
         crossing = (offset >= 0) ? offset / 28 : -1;
         position = (offset >= 0) ? offset % 28 : -1;
+        if (moving || lag_class(lag_fs) != LAG_LEGAL) begin
+            return;
+        end
         if (sts_frame_error === 1'b1) begin
             checks++;
             if (crossing < 0 || crossing >= crossings || position > 3) begin
@@ -429,6 +539,9 @@
         if (now_fs < rx_edge_fs(stream_start)) begin
             return;
         end
+        if (moving && now_fs >= rx_edge_fs(stream_start + 16 * (MOVE_FRAME - 1))) begin
+            return;
+        end
         expected = 1'b0;
         known = 1'b1;
         for (int i = 0; i < lock_count; i++) begin
@@ -507,22 +620,39 @@
         flagged_match = same_as_flagged(crossing, flagged_step);
         checks += STEPS;
 
-        // Release delay outside the legal range: never wrong data
-        if (delay_mode == DELAY_LOW || delay_mode == DELAY_HIGH) begin
-            if (delay_mode == DELAY_LOW && !flagged_match) begin
+        // Release delay below the legal range: never aligned
+        if (delay_mode == DELAY_LOW) begin
+            if (!flagged_match) begin
                 step = flagged_step;
                 fail($sformatf("delay below range, crossing %0d step %0d: expected %s, got %s",
                                crossing, step, fit_text(flagged_fit(crossing, step)),
                                fit_text(seen_fit[step])));
             end
+            return;
+        end
+
+        // Above it: never wrong data, and never a good fit where unsafe
+        if (crossing_class(crossing) == LAG_EITHER) begin
             if (!(valid_match && allow_valid) && !flagged_match) begin
                 step = flagged_step;
-                fail($sformatf("delay above range, crossing %0d step %0d: got %s, neither the model's %s nor flagged",
-                               crossing, step, fit_text(seen_fit[step]),
+                fail($sformatf("D - T %s, crossing %0d step %0d: got %s, neither the model's %s nor flagged",
+                               lag_text(crossing_lag(crossing)), crossing,
+                               step, fit_text(seen_fit[step]),
                                fit_text(fit_mem[crossing * STEPS + step])));
             end
             return;
         end
+        if (crossing_class(crossing) == LAG_UNSAFE) begin
+            if (!flagged_match) begin
+                step = flagged_step;
+                fail($sformatf("D - T %s, crossing %0d step %0d: expected %s, got %s%s",
+                               lag_text(crossing_lag(crossing)),
+                               crossing, step, fit_text(flagged_fit(crossing, step)),
+                               fit_text(seen_fit[step]),
+                               (valid_match && allow_valid) ? " (a good fit)" : " (wrong data)"));
+            end
+            return;
+        end
 
         valid_match   = valid_match && allow_valid && phase_valid >= current_phase;
         flagged_match = flagged_match && allow_flagged && phase_flagged >= current_phase;
@@ -559,14 +689,19 @@
 
         arrival_high = arrival_fs + longint'(extra_words) * rx_fs;
         low  = (arrival_high + core_fs - 1) / core_fs + 6;
-        high = arrival_fs / core_fs + 55;
+        high = arrival_fs / core_fs + 54;
         case (mode)
-            DELAY_MIN:  return low;
-            DELAY_MAX:  return high;
-            DELAY_MID:  return (low + high) / 2;
-            DELAY_LOW:  return arrival_fs / core_fs + 2;
-            DELAY_HIGH: return (arrival_fs + core_fs * 227 / 4 + core_fs - 1) / core_fs;
-            default:    return low + longint'(next_random() % 32'(high - low + 1));
+            DELAY_MIN:      return low;
+            DELAY_MAX:      return high;
+            DELAY_MID:      return (low + high) / 2;
+            DELAY_LOW:      return arrival_fs / core_fs + 2;
+            DELAY_HIGH:     return (arrival_fs + core_fs * 227 / 4 + core_fs - 1) / core_fs;
+            DELAY_FORCED:   return point_delay[current_point];
+
+            // D - T between 55.75 and 56.75: word 0 is captured before it
+            // is replaced, and only the replaced-word check can find it
+            DELAY_REPLACED: return (arrival_fs + core_fs * 227 / 4 - 1) / core_fs;
+            default:        return low + longint'(next_random() % 32'(high - low + 1));
         endcase
     endfunction
 
@@ -632,6 +767,13 @@
         scan_en = 1'b0;
     endtask
 
+    task automatic add_point(input real arrival, input longint delay, input real move);
+        point_arrival_fs[points] = longint'(arrival * real'(core_fs));
+        point_delay[points]      = delay;
+        point_move_fs[points]    = longint'(move * real'(core_fs));
+        points++;
+    endtask
+
     task automatic run_phase(input int phase);
         longint first_rx;
         longint word_zero;
@@ -647,27 +789,106 @@
         link_reset = 1'b0;
         wait_core(12);
 
-        // Crossing 0 and the arrival of its word 0
+        // Crossing 0 and the arrival of its word 0. A forced arrival is met
+        // by holding the rx clock low once, before the stream starts.
         crossing_zero = core_count + 40;
-        first_rx = (core_edge_fs(crossing_zero) + LINK_BASE * core_fs
-                    - 1000 - rx_phase_fs + rx_fs - 1) / rx_fs;
-        word_zero = first_rx;
+        current_point = phase;
+        stream_length = int'(param_mem[2]);
+        for (int i = 0; i < MAX_STREAM; i++) begin
+            stream_mem[i] = stream_case[i];
+        end
+        if (points > 0) begin
+            longint after;
+            longint base;
+
+            after = rx_count + 2;
+            base = core_edge_fs(crossing_zero) + point_arrival_fs[phase] - 1000 - rx_phase_fs - stretch_fs;
+            word_zero = base / rx_fs;
+            if (word_zero <= after + 1) begin
+                fail("forced arrival too early for the rx clock");
+            end
+            schedule_stretch(after, base - word_zero * rx_fs);
+        end
+        else begin
+            first_rx = (core_edge_fs(crossing_zero) + LINK_BASE * core_fs
+                        - 1000 - rx_phase_fs + rx_fs - 1) / rx_fs;
+            word_zero = first_rx;
+        end
         arrival_fs = rx_edge_fs(word_zero) - core_edge_fs(crossing_zero);
         stream_start = word_zero;
-        delay_mode = int'(param_mem[4 + phase]);
+        if (points > 0) begin
+            delay_mode = DELAY_FORCED;
+        end
+        else if (test_name == "overwrite" && phase == 4) begin
+            delay_mode = DELAY_REPLACED;
+        end
+        else begin
+            delay_mode = int'(param_mem[4 + phase]);
+        end
         release_delay = choose_delay(delay_mode);
+        lag_fs = release_delay * core_fs - arrival_fs;
+        moving = (points > 0 && point_move_fs[phase] > 0);
+        moved_lag_fs = lag_fs + (moving ? point_move_fs[phase] : 0);
+        checks++;
+        if (points > 0 && arrival_fs != point_arrival_fs[phase]) begin
+            fail($sformatf("arrival %0d fs, forced %0d fs", arrival_fs, point_arrival_fs[phase]));
+        end
+        if (delay_mode != DELAY_LOW && delay_mode != DELAY_HIGH && delay_mode != DELAY_FORCED &&
+            delay_mode != DELAY_REPLACED &&
+            lag_class(lag_fs) != LAG_LEGAL) begin
+            fail($sformatf("release delay %0d outside the legal range, D - T %s", release_delay,
+                           lag_text(lag_fs)));
+        end
+        if ((delay_mode == DELAY_HIGH || delay_mode == DELAY_REPLACED) && lag_class(lag_fs) != LAG_UNSAFE) begin
+            fail($sformatf("release delay %0d above the range is not unsafe, D - T %s", release_delay,
+                           lag_text(lag_fs)));
+        end
+
+        // Phase move: the link reset takes the frame before MOVE_FRAME, one
+        // idle word goes and the rx clock is held for one period less the
+        // move, so that later frames come that much earlier
+        if (moving) begin
+            int first;
+
+            first = 16 * (MOVE_FRAME - 1);
+            for (int i = first; i < stream_length - 1; i++) begin
+                stream_mem[i] = stream_mem[i + 1];
+            end
+            stream_length--;
+            for (int i = first; i < first + 15; i++) begin
+                stream_mem[i] = (i > first && i <= first + 11) ? 36'h2_0000_0000 : 36'h0;
+            end
+            fork
+                begin
+                    while (rx_count <= stretch_after + 1) begin
+                        @(posedge rx_clk);
+                    end
+                    schedule_stretch(stream_start + first + 6, rx_fs - point_move_fs[phase]);
+                end
+            join_none
+        end
+
         fill_errors = 0;
         fill_error_edge = -10;
+        unsafe_reads = 0;
+        checked_fills = 0;
         for (int x = 0; x < MAX_CROSSINGS; x++) begin
             frame_error_seen[x] = 1'b0;
+            fill_in_read[x] = 1'b0;
+            fill_at_check[x] = 1'b0;
+            aligned_early[x] = 1'b0;
+            first_fill[x] = -1;
         end
+        fill_from = 28;
+        fill_to = -1;
         crc_errors = 0;
         frame_errors = 0;
         aligned_seen = 0;
         current_phase = 0;
         valid_crossings = 0;
-        $display("phase %0d: arrival %0.3f cycles, release delay %0d (mode %0d)", phase,
-                 real'(arrival_fs) / real'(core_fs), release_delay, delay_mode);
+        $display("phase %0d: arrival %0.3f cycles, release delay %0d (mode %0d), D - T %s%s", phase,
+                 real'(arrival_fs) / real'(core_fs), release_delay, delay_mode, lag_text(lag_fs),
+                 moving ? $sformatf(", %s after the move", lag_text(moved_lag_fs)) : "");
         running = 1'b1;
         if (test_name == "scan_load") begin
             fork
@@ -682,31 +903,26 @@
         running = 1'b0;
 
         // Phase results
-        case (delay_mode)
-            DELAY_HIGH: begin
-                checks++;
-                if (fill_errors == 0) begin
-                    fail("delay above range: no fill error");
-                end
+        if (delay_mode == DELAY_LOW) begin
+            checks++;
+            if (aligned_seen != 0) begin
+                fail("delay below range: lane reported aligned");
             end
-            DELAY_LOW: begin
-                checks++;
-                if (aligned_seen != 0) begin
-                    fail("delay below range: lane reported aligned");
-                end
+        end
+        else if (!moving && lag_class(lag_fs) == LAG_LEGAL) begin
+            checks++;
+            if (fill_errors != 0) begin
+                fail($sformatf("%0d fill errors inside the legal delay range", fill_errors));
             end
-            default: begin
-                checks++;
-                if (fill_errors != 0) begin
-                    fail($sformatf("%0d fill errors inside the legal delay range", fill_errors));
-                end
-                checks++;
-                if (valid_crossings == 0) begin
-                    fail("no crossing with a valid window");
-                end
+            checks++;
+            if (valid_crossings == 0) begin
+                fail("no crossing with a valid window");
             end
-        endcase
-        if (param_mem[10] != 32'hFFFF_FFFF) begin
+        end
+        else begin
+            fill_results();
+        end
+        if (param_mem[10] != 32'hFFFF_FFFF && !moving && lag_class(lag_fs) == LAG_LEGAL) begin
             checks++;
             if (crc_errors != int'(param_mem[10])) begin
                 fail($sformatf("sts_crc_error pulses expected %0d, got %0d",
@@ -720,6 +936,62 @@
         end
         $display("phase %0d: %0d crossings with a valid window, %0d fill errors", phase,
                  valid_crossings, fill_errors);
+        if (unsafe_reads > 0) begin
+            $display("phase %0d: fill error in each of %0d unsafe crossings, first at R + %0d to R + %0d, %0d aligned at R + 3",
+                     phase, unsafe_reads, fill_from, fill_to, checked_fills);
+        end
+    endtask
+
+    // Above the legal range: no fill error in a legal crossing, and one in
+    // every unsafe crossing whose frame is good at a legal delay, at R + 6
+    // if the lane was aligned for it. The last two frames of a stream are
+    // never replaced, so they are left out.
+    task automatic fill_results();
+        int cls;
+
+        for (int x = 0; x < crossings; x++) begin
+            cls = crossing_class(x);
+            if (cls == LAG_LEGAL && fill_in_read[x]) begin
+                fail($sformatf("crossing %0d: fill error at D - T %s", x, lag_text(lag_fs)));
+            end
+            if (cls != LAG_UNSAFE || window_mem[x][2] !== 1'b1 || 16 * (x + 3) > stream_length) begin
+                continue;
+            end
+            checks++;
+            unsafe_reads++;
+            if (!fill_in_read[x]) begin
+                fail($sformatf("crossing %0d: no fill error at D - T %s", x,
+                               lag_text(crossing_lag(x))));
+            end
+
+            // A lane out of the crossing reads nothing, so the check's pulse
+            // at R + 6 must not come
+            if (fill_at_check[x] && !aligned_early[x]) begin
+                fail($sformatf("crossing %0d: out at R + 3, fill error at R + %0d", x, REPLACED_AT));
+            end
+            fill_from = (first_fill[x] < fill_from) ? first_fill[x] : fill_from;
+            fill_to = (first_fill[x] > fill_to) ? first_fill[x] : fill_to;
+            if (aligned_early[x]) begin
+                checked_fills++;
+                if (!fill_at_check[x]) begin
+                    fail($sformatf("crossing %0d: aligned, no fill error at R + %0d", x, REPLACED_AT));
+                end
+            end
+
+            // Below 56.75 the lap bit cannot see the replacement, so the
+            // lane must be aligned at R + 3 and take the error at R + 6
+            if (crossing_lag(x) < core_fs * 227 / 4 &&
+                (!aligned_early[x] || first_fill[x] != REPLACED_AT)) begin
+                fail($sformatf("crossing %0d: aligned at R + 3 %b, first fill error at R + %0d, expected R + %0d",
+                               x, aligned_early[x], first_fill[x], REPLACED_AT));
+            end
+        end
+        if (lag_class(moved_lag_fs) == LAG_UNSAFE) begin
+            checks++;
+            if (unsafe_reads == 0) begin
+                fail("no unsafe crossing was read");
+            end
+        end
     endtask
 
     initial begin
@@ -741,9 +1013,13 @@
         rx_fs   = core_fs * 7 / 4;
         rx_phase_fs = longint'(next_random() % 32'(rx_fs));
 
-        prefix = {"tests/cases/lane_", (test_name == "scan_load") ? "fit" : test_name, "_"};
+        case (test_name)
+            "scan_load", "phase_move":                         prefix = "tests/cases/lane_fit_";
+            "replaced", "replaced_review", "replaced_reset":   prefix = "tests/cases/lane_overwrite_";
+            default:                                           prefix = {"tests/cases/lane_", test_name, "_"};
+        endcase
         $readmemh({prefix, "param.hex"}, param_mem);
-        $readmemh({prefix, "stream.hex"}, stream_mem);
+        $readmemh({prefix, "stream.hex"}, stream_case);
         $readmemh({prefix, "cal.hex"}, cal_mem);
         $readmemh({prefix, "fit.hex"}, fit_mem);
         $readmemh({prefix, "window.hex"}, window_mem);
@@ -773,6 +1049,49 @@
             window_mem[SCAN_CROSSING][23:16] = window_mem[SCAN_CROSSING][31:24];
         end
 
+        // Replaced-word points: release delay, D - T and phase move
+        points = 0;
+        case (test_name)
+            "replaced": begin
+                foreach (SWEEP_LAGS[i]) begin
+                    add_point(76.0 - SWEEP_LAGS[i], 76, 0.0);
+                end
+            end
+            "replaced_review": begin
+                add_point(19.9, 77, 0.0);
+            end
+            "replaced_reset": begin
+                foreach (RESET_ARRIVALS[i]) begin
+                    add_point(RESET_ARRIVALS[i], 64, 0.0);
+                end
+            end
+            "phase_move": begin
+                foreach (MOVES[i]) begin
+                    add_point(MOVES[i][0], longint'(MOVES[i][1]), MOVES[i][2]);
+                end
+            end
+            default: begin
+            end
+        endcase
+        if (points > 0) begin
+            phases = points;
+        end
+        if (test_name == "overwrite") begin
+            phases = 5;
+        end
+
+        // +point=N keeps point N alone
+        if (points > 0 && $value$plusargs("point=%d", point)) begin
+            if (point < 0 || point >= points) begin
+                fail($sformatf("+point=%0d: the run has %0d points", point, points));
+            end
+            point_arrival_fs[0] = point_arrival_fs[point];
+            point_delay[0]      = point_delay[point];
+            point_move_fs[0]    = point_move_fs[point];
+            points = 1;
+            phases = 1;
+        end
+
         // Idle inputs
         core_count   = 0;
         rx_count     = 0;
--- a/tb/ctt_top_tb.sv
+++ b/tb/ctt_top_tb.sv
@@ -40,6 +40,8 @@
     localparam int EV_LINKS_OFF       = 15;
     localparam int EV_READ_DELAY      = 16;
     localparam int EV_APB_IDLE        = 17;
+    localparam int EV_LINKS_PAUSE     = 18;
+    localparam int EV_LINKS_RESUME    = 19;
 
     localparam int DELAY_RANDOM  = 0;
     localparam int DELAY_MIN     = 1;
@@ -49,6 +51,13 @@
     localparam int DELAY_ABOVE   = 7;
     localparam int DELAY_FORCED  = 8;
 
+    // Classes of the earliest link's D - T in the replaced-word runs, and
+    // the reset value of RELEASE_DELAY
+    localparam int LAG_LEGAL      = 0;
+    localparam int LAG_EITHER     = 1;
+    localparam int LAG_UNSAFE     = 2;
+    localparam int DELAY_AT_RESET = 64;
+
     localparam logic [15:0] REG_ID             = 16'h0000;
     localparam logic [15:0] REG_RELEASE_DELAY  = 16'h0008;
     localparam logic [15:0] REG_SEED_THRESHOLD = 16'h000C;
@@ -72,7 +81,7 @@
     string  test_name;
     int     seed;
     int     segments;
-    int     segment_count [0:3];
+    int     segment_count [0:7];
     int     expect_count;
     int     event_count;
     int     setup_count;
@@ -84,6 +93,8 @@
     int     stream_length [LANES];
     int     stream_offset [LANES];
     int     extra_words   [LANES];
+    int     first_length  [LANES];
+    int     link_base;
 
     // ------------------------------------------------------------------------
     // Clocks
@@ -95,6 +106,7 @@
     longint     rx_first_fs [LANES];
     bit         rx_run      [LANES];
     bit         link_hold   [LANES];
+    bit         link_resumed [LANES];
     longint     pclk_phase_fs;
     logic       core_clk = 1'b0;
     wire  [7:0] rx_clk;
@@ -317,10 +329,10 @@
 
             index = rx_edges[k] + 1 - stream_start[k];
             entry = 36'd0;
-            if (running && index >= 0 && index < stream_length[k]) begin
+            if (running && index >= 0 && index < ((first_length[k] > 0) ? first_length[k] : stream_length[k])) begin
                 entry = stream_mem[stream_offset[k] + int'(index)];
             end
-            reset_n = ~(link_hold[k] | (rx_edges[k] < 20) | entry[33]);
+            reset_n = ~(link_hold[k] | (rx_edges[k] < 20 && !link_resumed[k]) | entry[33]);
             valid   = entry[32];
             data    = entry[32] ? entry[31:0] : 32'hBEEF_0000 | 32'(index & 16'hFFFF);
             if (k == HUNT_LANE && hunt_words.exists(rx_edges[k] + 1)) begin
@@ -1079,6 +1091,29 @@
                 op.other = arg2;
                 apb_queue.push_back(op);
             end
+
+            // Link clocks stopped with the links up, and started again so
+            // that the stream's second part begins at slot arg0
+            EV_LINKS_PAUSE: begin
+                for (int k = 0; k < LANES; k++) begin
+                    rx_run[k] = 1'b0;
+                end
+            end
+            EV_LINKS_RESUME: begin
+                for (int k = 0; k < LANES; k++) begin
+                    if (rx_run[k] || first_length[k] == 0) begin
+                        fail($sformatf("link %0d: resumed while running or without a second part", k));
+                    end
+                    stream_offset[k] += first_length[k];
+                    stream_length[k] -= first_length[k];
+                    first_length[k] = 0;
+                    rx_first_fs[k] = core_edge_fs(crossing_zero) + arrival_fs[k]
+                                     + (16 * longint'($signed(arg0)) - LINK_LEAD) * rx_fs;
+                    stream_start[k] = LINK_LEAD + 1;
+                    link_resumed[k] = 1'b1;
+                    rx_run[k] = 1'b1;
+                end
+            end
             default: begin
             end
         endcase
@@ -1295,6 +1330,10 @@
     longint legal_low;
     longint legal_high;
     longint forced_delay;
+    int     forced_lane = -1;
+    bit     all_lanes;
+    longint forced_arrival_fs;
+    bit     keep_reset_delay;
 
     function automatic longint choose_delay(int mode);
         longint low;
@@ -1306,11 +1345,14 @@
         high = 1 << 30;
         overwrite = 1 << 30;
         for (int k = 0; k < LANES; k++) begin
+            if (k == forced_lane || all_lanes) begin
+                continue;
+            end
             value = (arrival_fs[k] + longint'(extra_words[k]) * rx_fs + core_fs - 1) / core_fs + 6;
             if (value > low) begin
                 low = value;
             end
-            value = arrival_fs[k] / core_fs + 55;
+            value = arrival_fs[k] / core_fs + 54;
             if (value < high) begin
                 high = value;
             end
@@ -1345,9 +1387,14 @@
             "mid":   return DELAY_MID;
             "high":  return DELAY_MAX;
             "above": return DELAY_ABOVE;
+            "reset": begin
+                forced_delay = DELAY_AT_RESET;
+                keep_reset_delay = 1'b1;
+                return DELAY_FORCED;
+            end
             default: begin
                 if ($sscanf(text, "%d", forced_delay) != 1) begin
-                    $display("BENCH FAIL %s: +release=%s is not low, mid, high, above or a number",
+                    $display("BENCH FAIL %s: +release=%s is not low, mid, high, above, reset or a number",
                              test_name, text);
                     $finish;
                 end
@@ -1357,6 +1404,38 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Replaced-word runs
+    // ------------------------------------------------------------------------
+    // +early_arrival places the case's earliest link at that time after the
+    // start of its crossing, in core cycles, and the release delay is forced.
+    // Up to D - T = 54 the lane is legal and the case is deskew_max. Above
+    // 55.75 a word could be captured less than one cycle before it is
+    // replaced, and the case has the lane bad in every crossing. In between
+    // the case allows either outcome.
+    function automatic int lag_class(longint lag);
+        if (lag <= 54 * core_fs) begin
+            return LAG_LEGAL;
+        end
+        if (lag <= core_fs * 223 / 4) begin
+            return LAG_EITHER;
+        end
+        return LAG_UNSAFE;
+    endfunction
+
+    function automatic string replaced_case(int lag_class_now);
+        case (lag_class_now)
+            LAG_LEGAL:  return "tests/cases/top_deskew_max_";
+            LAG_EITHER: return "tests/eco/cases/top_replaced_either_";
+            default:    return "tests/eco/cases/top_replaced_unsafe_";
+        endcase
+    endfunction
+
+    // +all_lanes puts every link between T and T + 0.95, all of them above
+    // 55.75 and below 56.75 at T = D - 56.73, where only the replaced-word
+    // check can find the fault
+    localparam longint ALL_LANES_SPREAD = 95;
+
+    // ------------------------------------------------------------------------
     // Deskew campaign line
     // ------------------------------------------------------------------------
     task automatic report_deskew(input int offsets [LANES], input string release_text);
@@ -1419,8 +1498,39 @@
 
         // Case data. The deskew campaign runs the deskew_min case at any
         // seed and release delay, and scan_hunt runs it before its own part.
+        // A replaced-word run takes its case from the class of its D - T.
         case_name = (test_name == "deskew" || test_name == "scan_hunt") ? "deskew_min" : test_name;
         prefix = {"tests/cases/top_", case_name, "_"};
+        keep_reset_delay = 1'b0;
+        if (test_name == "bc0_missed") begin
+            prefix = "tests/eco/cases/top_bc0_missed_";
+        end
+        if (test_name == "replaced") begin
+            real arrival;
+
+            if (!$value$plusargs("early_arrival=%f", arrival) ||
+                !$value$plusargs("release=%s", release_text) ||
+                release_mode(release_text) != DELAY_FORCED) begin
+                $display("BENCH FAIL %s: needs +early_arrival=T and +release=D or reset", test_name);
+                $finish;
+            end
+            forced_arrival_fs = longint'(arrival * real'(core_fs));
+            prefix = replaced_case(lag_class(forced_delay * core_fs - forced_arrival_fs));
+            all_lanes = $test$plusargs("all_lanes");
+            if (all_lanes) begin
+                if (lag_class(forced_delay * core_fs - forced_arrival_fs - core_fs * ALL_LANES_SPREAD / 100)
+                    != LAG_UNSAFE) begin
+                    $display("BENCH FAIL %s: +all_lanes needs D - T above 55.75 + 0.95", test_name);
+                    $finish;
+                end
+                prefix = "tests/eco/cases/top_replaced_all_";
+            end
+        end
+        // Parameters that a case leaves out read 0, also where a netlist
+        // run starts the bench's memories from random values
+        for (int i = 0; i < 64; i++) begin
+            param_mem[i] = '0;
+        end
         $readmemh({prefix, "param.hex"}, param_mem);
         $readmemh({prefix, "stream.hex"}, stream_mem);
         $readmemh({prefix, "expect.hex"}, expect_mem);
@@ -1434,6 +1544,11 @@
         for (int i = 0; i < 4; i++) begin
             segment_count[i] = int'(param_mem[2 + i]);
         end
+
+        // Segments 4 to 7 from parameters 50 to 53
+        for (int i = 4; i < 8; i++) begin
+            segment_count[i] = int'(param_mem[46 + i]);
+        end
         expect_count = int'(param_mem[6]);
         event_count  = int'(param_mem[7]);
         setup_count  = int'(param_mem[8]);
@@ -1450,6 +1565,25 @@
         end
         earliest_lane = int'(param_mem[39]) - 1;
 
+        // A case may move the links earlier and keep RELEASE_DELAY at its
+        // reset value
+        link_base = LINK_BASE;
+        if (param_mem[48] != 0) begin
+            link_base = int'(param_mem[48]);
+        end
+        if (param_mem[49] != 0) begin
+            void'(release_mode("reset"));
+            param_mem[11] = DELAY_FORCED;
+            param_mem[12] = DELAY_FORCED;
+        end
+        for (int k = 0; k < LANES; k++) begin
+            first_length[k] = int'(param_mem[40 + k]);
+            link_resumed[k] = 1'b0;
+        end
+        if (test_name == "replaced") begin
+            forced_lane = earliest_lane;
+        end
+
         // Idle inputs and every reset asserted
         core_rst_n = 1'b0;
         presetn    = 1'b0;
@@ -1512,9 +1646,31 @@
         end
         crossing_zero = 0;
         for (int k = 0; k < LANES; k++) begin
-            arrival_fs[k] = LINK_BASE * core_fs + longint'(offsets[k]) * rx_fs
+            arrival_fs[k] = link_base * core_fs + longint'(offsets[k]) * rx_fs
                             + longint'(next_random() % 32'(rx_fs));
         end
+
+        // The forced link, and every other link late enough to stay legal
+        if (forced_lane >= 0) begin
+            longint words;
+
+            words = (forced_delay * core_fs - forced_arrival_fs - 54 * core_fs + rx_fs - 1) / rx_fs;
+            for (int k = 0; k < LANES; k++) begin
+                if (k != forced_lane && offsets[k] < words) begin
+                    offsets[k] = int'(words);
+                end
+                arrival_fs[k] = forced_arrival_fs + longint'(offsets[k]) * rx_fs
+                                + ((k == forced_lane) ? 0 : longint'(next_random() % 32'(rx_fs)));
+                if (all_lanes) begin
+                    offsets[k] = 0;
+                    arrival_fs[k] = forced_arrival_fs + ((k == forced_lane) ? 0 :
+                                    longint'(next_random() % 32'(core_fs * ALL_LANES_SPREAD / 100)));
+                end
+            end
+            $display("lane %0d arrives at %0.3f cycles, D - T %0.3f", forced_lane,
+                     real'(forced_arrival_fs) / real'(core_fs),
+                     real'(forced_delay * core_fs - forced_arrival_fs) / real'(core_fs));
+        end
         delay_modes[0] = int'(param_mem[11]);
         delay_modes[1] = int'(param_mem[12]);
         release_text = "";
@@ -1537,6 +1693,9 @@
         end
 
         for (int i = 0; i < setup_count; i++) begin
+            if (keep_reset_delay && int'(setup_mem[i][103:96]) == EV_WRITE_DELAY) begin
+                continue;
+            end
             run_event(setup_mem[i], 1'b1);
         end
         apb_idle_wait();
--- a/design.json
+++ b/design.json
@@ -144,7 +144,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "tests/eco/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -155,7 +156,11 @@
       "+test=apb_traffic",
       "+test=vertex",
       "+test=seeds",
-      "+test=workload"
+      "+test=workload",
+      "+test=replaced +early_arrival=19.9 +release=77",
+      "+test=replaced +early_arrival=7.27 +release=reset +all_lanes",
+      "+test=replaced +early_arrival=21.1 +release=75",
+      "+test=bc0_missed"
     ],
     "timescale": "1ns/1fs"
   },
--- a/designs/ctt_lane.json
+++ b/designs/ctt_lane.json
@@ -54,7 +54,11 @@
       "+test=crc",
       "+test=lock",
       "+test=link_reset",
-      "+test=overwrite"
+      "+test=overwrite",
+      "+test=replaced",
+      "+test=replaced_review",
+      "+test=replaced_reset",
+      "+test=phase_move"
     ],
     "timescale": "1ns/1fs"
   },
