// ----------------------------------------------------------------------------
// ctt_lane_tb.sv : self-checking testbench of one link lane
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

module ctt_lane_tb;
    import ctt_pkg::*;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------
    localparam int MAX_CROSSINGS = 64;
    localparam int MAX_STREAM    = 1024;
    localparam int MAX_LOCKS     = 16;
    localparam int STEPS         = 25;

    localparam int DELAY_RANDOM = 0;
    localparam int DELAY_MIN    = 1;
    localparam int DELAY_MAX    = 2;
    localparam int DELAY_LOW    = 3;
    localparam int DELAY_HIGH   = 4;
    localparam int DELAY_MID    = 5;

    localparam int LINK_BASE  = 10;
    localparam int FIT_LAG    = 54;
    localparam int LOCK_LAG   = 14;

    // Scan load run: crossing whose last words are loaded by the pulse
    localparam int SCAN_CROSSING = 20;

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------
    logic [31:0]  param_mem  [0:15];
    logic [35:0]  stream_mem [0:MAX_STREAM-1];
    logic [199:0] cal_mem    [0:MAX_CROSSINGS*STEPS-1];
    logic [47:0]  fit_mem    [0:MAX_CROSSINGS*STEPS-1];
    logic [31:0]  window_mem [0:MAX_CROSSINGS-1];
    logic [31:0]  lock_mem   [0:MAX_LOCKS-1];

    string test_name;
    int    seed;
    int    crossings;
    int    stream_length;
    int    phases;
    int    extra_words;
    int    lock_count;
    int    delay_mode;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real     period_ns;
    longint  core_fs;
    longint  rx_fs;
    longint  rx_phase_fs;
    logic    core_clk = 1'b0;
    logic    rx_clk   = 1'b0;

    initial begin
        #0.001;
        forever begin
            #(real'(core_fs / 2) / 1.0e6);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #0.001;
        #(real'(rx_phase_fs) / 1.0e6);
        forever begin
            rx_clk = ~rx_clk;
            #(real'(rx_fs / 2) / 1.0e6);
        end
    end

    // First core rising edge at 1 ps + half a period, rx edges at 1 ps + phase
    function automatic longint core_edge_fs(longint index);
        return 1000 + core_fs / 2 + index * core_fs;
    endfunction

    function automatic longint rx_edge_fs(longint index);
        return 1000 + rx_phase_fs + index * rx_fs;
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers from the seed plusarg
    // ------------------------------------------------------------------------
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic             rx_rst_n;
    logic [31:0]      rx_data;
    logic             rx_valid;
    logic             core_rst_n;
    logic             aln_start;
    logic [11:0]      aln_crossing;
    logic             aln_read;
    logic             aln_flush;
    logic             aln_head_valid;
    logic [11:0]      aln_head_crossing;
    logic             aln_locked;
    logic             aln_aligned;
    logic             aln_fill_error;
    logic             cal_valid;
    logic [4:0]       cal_crystal;
    logic [CAL_W-1:0] cal_row;
    logic [3:0]       cfg_tower;
    logic             fit_valid;
    logic [4:0]       fit_crystal;
    logic [15:0]      fit_energy;
    logic [15:0]      fit_time;
    logic [3:0]       fit_flags;
    logic             sts_frame_error;
    logic             sts_crc_error;
    logic             scan_en;
    logic [3:0]       scan_out;

    ctt_lane dut (
        .rx_clk            (rx_clk),
        .rx_rst_n          (rx_rst_n),
        .rx_data           (rx_data),
        .rx_valid          (rx_valid),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .aln_start         (aln_start),
        .aln_crossing      (aln_crossing),
        .aln_read          (aln_read),
        .aln_flush         (aln_flush),
        .aln_head_valid    (aln_head_valid),
        .aln_head_crossing (aln_head_crossing),
        .aln_locked        (aln_locked),
        .aln_aligned       (aln_aligned),
        .aln_fill_error    (aln_fill_error),
        .cal_valid         (cal_valid),
        .cal_crystal       (cal_crystal),
        .cal_row           (cal_row),
        .cfg_tower         (cfg_tower),
        .fit_valid         (fit_valid),
        .fit_crystal       (fit_crystal),
        .fit_energy        (fit_energy),
        .fit_time          (fit_time),
        .fit_flags         (fit_flags),
        .sts_frame_error   (sts_frame_error),
        .sts_crc_error     (sts_crc_error),
        .scan_mode         (1'b0),
        .scan_en           (scan_en),
        .scan_in           (4'd0),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Result bookkeeping
    // ------------------------------------------------------------------------
    longint checks;
    bit     trace;

    // Only the first mismatch is reported; $finish ends the run at the end
    // of this time step
    bit failed = 1'b0;

    task automatic fail(input string message);
        if (failed) begin
            return;
        end
        failed = 1'b1;
        $display("BENCH FAIL %s: %s at %0t", test_name, message, $realtime);
        $finish;
        #1;
    endtask

    // ------------------------------------------------------------------------
    // Schedule shared by the clock processes
    // ------------------------------------------------------------------------
    longint core_count;
    longint rx_count;
    longint crossing_zero;
    longint release_delay;
    longint stream_start;
    longint run_end;
    bit     running;
    bit     link_reset;
    longint arrival_fs;

    int     fill_errors;
    longint fill_error_edge;
    bit     frame_error_seen [0:MAX_CROSSINGS-1];
    int     crc_errors;
    int     frame_errors;
    int     aligned_seen;
    int     current_phase;
    int     valid_crossings;

    logic [47:0] seen_fit [0:STEPS-1];

    // Read pacing, r(j) = floor(7j/4)
    function automatic bit read_slot(longint offset);
        for (int j = 0; j < 16; j++) begin
            if (offset == (7 * j) / 4) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Link side, driven on the falling edge for the next rising edge
    // ------------------------------------------------------------------------
    always @(posedge rx_clk) begin
        rx_count <= rx_count + 1;
    end

    always @(negedge rx_clk) begin
        longint next;
        logic [35:0] entry;

        next = rx_count - stream_start;
        entry = 36'd0;
        if (running && next >= 0 && next < stream_length) begin
            entry = stream_mem[next];
        end
        rx_rst_n = ~(link_reset | entry[33]);
        rx_valid = entry[32];
        rx_data  = entry[32] ? entry[31:0] : 32'hDEAD_0000 | 32'(next & 16'hFFFF);
    end

    // ------------------------------------------------------------------------
    // Core side: release, reads and calibration steps driven on the falling
    // edge for the next rising edge, outputs sampled there too
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        core_count <= core_count + 1;
    end

    always @(negedge core_clk) begin
        longint next;
        longint offset;
        longint crossing;
        longint step;
        logic [199:0] cal_entry;

        next = core_count;

        aln_start = 1'b0;
        aln_read  = 1'b0;
        cal_valid = 1'b0;
        if (running) begin
            offset = next - crossing_zero - release_delay;
            if (offset >= 0) begin
                crossing = offset / 28;
                if (crossing < crossings) begin
                    if (offset % 28 == 0) begin
                        aln_start    = 1'b1;
                        aln_crossing = 12'(crossing % ORBIT_CROSSINGS);
                    end
                    aln_read = read_slot(offset % 28);
                end
            end
            offset = next - crossing_zero - release_delay - 28;
            if (offset >= 0) begin
                crossing = offset / 28;
                step = offset % 28;
                if (crossing < crossings && step < STEPS) begin
                    cal_entry   = cal_mem[crossing * STEPS + step];
                    cal_valid   = 1'b1;
                    cal_crystal = cal_entry[196:192];
                    cal_row     = cal_entry[CAL_W-1:0];
                end
            end
        end

        if (running) begin
            if (trace && (next - crossing_zero - release_delay) % 28 == 0) begin
                $display("trace edge %0d: head_valid %b head_crossing %0d locked %b aligned %b",
                         next, aln_head_valid, aln_head_crossing, aln_locked, aln_aligned);
            end
            check_outputs(next);
        end
    end

    // ------------------------------------------------------------------------
    // Output checks at one core edge (values before the edge)
    // ------------------------------------------------------------------------
    task automatic check_outputs(input longint edge_now);
        longint offset;
        longint crossing;
        longint step;

        if (aln_fill_error === 1'b1) begin
            fill_errors++;
        end
        if (sts_crc_error === 1'b1) begin
            crc_errors++;
        end
        if (sts_frame_error === 1'b1) begin
            frame_errors++;
        end
        if (aln_aligned === 1'b1 && edge_now > crossing_zero + release_delay) begin
            aligned_seen++;
        end
        check_lock(edge_now);
        check_alignment(edge_now);
        check_fill_error(edge_now);
        check_frame_error(edge_now);

        offset = edge_now - crossing_zero - release_delay - FIT_LAG;
        crossing = (offset >= 0) ? offset / 28 : -1;
        step = (offset >= 0) ? offset % 28 : -1;
        if (crossing >= 0 && crossing < crossings && step < STEPS) begin
            if (fit_valid !== 1'b1) begin
                fail($sformatf("crossing %0d step %0d: fit_valid expected 1, got %b",
                               crossing, step, fit_valid));
            end
            seen_fit[step] = {3'd0, fit_crystal, fit_energy, fit_time, 4'd0, fit_flags};
            if (step == STEPS - 1) begin
                check_crossing(int'(crossing));
            end
        end
        else if (fit_valid !== 1'b0) begin
            fail($sformatf("fit_valid outside a fit slot (offset %0d)", offset));
        end
    endtask

    // A crossing whose frame is good has word 0 of its frame at the head
    // when it is released, and the lane reports aligned while it is read
    task automatic check_alignment(input longint edge_now);
        longint offset;
        longint crossing;
        longint position;

        if (delay_mode == DELAY_LOW || delay_mode == DELAY_HIGH) begin
            return;
        end
        offset = edge_now - crossing_zero - release_delay;
        if (offset < 0) begin
            return;
        end
        crossing = offset / 28;
        position = offset % 28;
        if (crossing >= crossings || window_mem[crossing][2] !== 1'b1) begin
            return;
        end
        if (position == 0) begin
            checks++;
            if (aln_head_valid !== 1'b1 || aln_head_crossing !== 12'(crossing % ORBIT_CROSSINGS)) begin
                fail($sformatf("release of crossing %0d: head valid %b crossing %0d, expected 1 and %0d",
                               crossing, aln_head_valid, aln_head_crossing, crossing));
            end
        end
        else if (position >= 3) begin
            checks++;
            if (aln_aligned !== 1'b1) begin
                fail($sformatf("crossing %0d, cycle %0d of its read: aln_aligned %b, expected 1",
                               crossing, position, aln_aligned));
            end
        end
    endtask

    // A fill error puts the lane out until a later release
    task automatic check_fill_error(input longint edge_now);
        longint offset;

        offset = edge_now - crossing_zero - release_delay;
        if (fill_error_edge == edge_now - 1 && offset >= 0 && offset % 28 > 3) begin
            checks++;
            if (aln_aligned !== 1'b0) begin
                fail($sformatf("aln_aligned %b in the cycle after a fill error, expected 0",
                               aln_aligned));
            end
        end
        if (aln_fill_error === 1'b1) begin
            fill_error_edge = edge_now;
        end
    endtask

    // sts_frame_error once at R + 27 to R + 30 of a crossing that was
    // aligned with a bad frame: window bits [4:3] give 0 never, 1 required
    // or 2 either way
    task automatic check_frame_error(input longint edge_now);
        longint offset;
        longint crossing;
        longint position;
        logic [1:0] expected;

        if (delay_mode == DELAY_LOW || delay_mode == DELAY_HIGH) begin
            return;
        end
        offset = edge_now - crossing_zero - release_delay - 27;
        crossing = (offset >= 0) ? offset / 28 : -1;
        position = (offset >= 0) ? offset % 28 : -1;
        if (sts_frame_error === 1'b1) begin
            checks++;
            if (crossing < 0 || crossing >= crossings || position > 3) begin
                fail($sformatf("sts_frame_error outside a status window (offset %0d)", offset));
                return;
            end
            expected = window_mem[crossing][4:3];
            if (expected == 2'd0 || frame_error_seen[crossing]) begin
                fail($sformatf("crossing %0d: sts_frame_error not expected", crossing));
            end
            frame_error_seen[crossing] = 1'b1;
        end
        if (crossing >= 0 && crossing < crossings && position == 4) begin
            checks++;
            if (window_mem[crossing][4:3] == 2'd1 && !frame_error_seen[crossing]) begin
                fail($sformatf("crossing %0d: sts_frame_error expected, none seen", crossing));
            end
        end
    endtask

    // Expected lock state: old value until one cycle after the word, new
    // value from LOCK_LAG cycles after it
    task automatic check_lock(input longint edge_now);
        longint now_fs;
        longint word_fs;
        logic   expected;
        bit     known;

        now_fs = core_edge_fs(edge_now);
        if (now_fs < rx_edge_fs(stream_start)) begin
            return;
        end
        expected = 1'b0;
        known = 1'b1;
        for (int i = 0; i < lock_count; i++) begin
            word_fs = rx_edge_fs(stream_start + longint'(lock_mem[i][23:0]));
            if (now_fs >= word_fs + LOCK_LAG * core_fs) begin
                expected = lock_mem[i][31];
                known = 1'b1;
            end
            else if (now_fs > word_fs + core_fs) begin
                known = 1'b0;
            end
        end
        if (known) begin
            checks++;
            if (aln_locked !== expected) begin
                fail($sformatf("aln_locked expected %b, got %b", expected, aln_locked));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // One crossing's 25 fits against the valid or the flagged window
    // ------------------------------------------------------------------------
    function automatic bit same_as_valid(int crossing, output int first_step);
        for (int step = 0; step < STEPS; step++) begin
            if (seen_fit[step] !== fit_mem[crossing * STEPS + step]) begin
                first_step = step;
                return 1'b0;
            end
        end
        first_step = -1;
        return 1'b1;
    endfunction

    function automatic logic [47:0] flagged_fit(int crossing, int step);
        logic [47:0] expected;
        expected = fit_mem[crossing * STEPS + step];
        return {expected[47:40], 16'd0, 16'd0, 8'd1};
    endfunction

    function automatic bit same_as_flagged(int crossing, output int first_step);
        for (int step = 0; step < STEPS; step++) begin
            if (seen_fit[step] !== flagged_fit(crossing, step)) begin
                first_step = step;
                return 1'b0;
            end
        end
        first_step = -1;
        return 1'b1;
    endfunction

    function automatic string fit_text(logic [47:0] value);
        return $sformatf("crystal %0d energy %0d time %0d flags %b", value[44:40],
                         value[39:24], $signed(value[23:8]), value[3:0]);
    endfunction

    task automatic check_crossing(input int crossing);
        logic [31:0] window;
        bit   allow_valid;
        bit   allow_flagged;
        int   phase_valid;
        int   phase_flagged;
        bit   valid_match;
        bit   flagged_match;
        int   valid_step;
        int   flagged_step;
        int   step;
        logic [47:0] expected;

        window        = window_mem[crossing];
        allow_valid   = window[0];
        allow_flagged = window[1];
        phase_flagged = int'(window[23:16]);
        phase_valid   = int'(window[31:24]);
        valid_match   = same_as_valid(crossing, valid_step);
        flagged_match = same_as_flagged(crossing, flagged_step);
        checks += STEPS;

        // Release delay outside the legal range: never wrong data
        if (delay_mode == DELAY_LOW || delay_mode == DELAY_HIGH) begin
            if (delay_mode == DELAY_LOW && !flagged_match) begin
                step = flagged_step;
                fail($sformatf("delay below range, crossing %0d step %0d: expected %s, got %s",
                               crossing, step, fit_text(flagged_fit(crossing, step)),
                               fit_text(seen_fit[step])));
            end
            if (!(valid_match && allow_valid) && !flagged_match) begin
                step = flagged_step;
                fail($sformatf("delay above range, crossing %0d step %0d: got %s, neither the model's %s nor flagged",
                               crossing, step, fit_text(seen_fit[step]),
                               fit_text(fit_mem[crossing * STEPS + step])));
            end
            return;
        end

        valid_match   = valid_match && allow_valid && phase_valid >= current_phase;
        flagged_match = flagged_match && allow_flagged && phase_flagged >= current_phase;
        if (valid_match && !(flagged_match && phase_flagged < phase_valid)) begin
            current_phase = phase_valid;
            valid_crossings++;
            return;
        end
        if (flagged_match) begin
            current_phase = phase_flagged;
            return;
        end

        // Report against the alternative that the phase allows
        if (allow_valid && phase_valid >= current_phase) begin
            step = valid_step;
            expected = fit_mem[crossing * STEPS + step];
        end
        else begin
            step = flagged_step;
            expected = flagged_fit(crossing, step);
        end
        fail($sformatf("crossing %0d step %0d: expected %s, got %s", crossing, step,
                       fit_text(expected), fit_text(seen_fit[step])));
    endtask

    // ------------------------------------------------------------------------
    // Release delay from the link arrival time
    // ------------------------------------------------------------------------
    function automatic longint choose_delay(int mode);
        longint low;
        longint high;
        longint arrival_high;

        arrival_high = arrival_fs + longint'(extra_words) * rx_fs;
        low  = (arrival_high + core_fs - 1) / core_fs + 6;
        high = arrival_fs / core_fs + 55;
        case (mode)
            DELAY_MIN:  return low;
            DELAY_MAX:  return high;
            DELAY_MID:  return (low + high) / 2;
            DELAY_LOW:  return arrival_fs / core_fs + 2;
            DELAY_HIGH: return (arrival_fs + core_fs * 227 / 4 + core_fs - 1) / core_fs;
            default:    return low + longint'(next_random() % 32'(high - low + 1));
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------
    task automatic wait_core(input longint count);
        longint target;
        target = core_count + count;
        while (core_count < target) begin
            @(posedge core_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scan load: scan_en at one rx edge only
    // ------------------------------------------------------------------------
    // CRC-16/CCITT-FALSE over one halfword, as the receiver computes it
    function automatic logic [15:0] crc_halfword(input logic [15:0] crc_in, input logic [15:0] data);
        logic [15:0] crc;
        crc = crc_in;
        for (int i = 15; i >= 0; i--) begin
            crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    // Word 13 of the next frame gets the low half that a frame end there
    // would take for a good CRC, so its CRC flag would be set only if the
    // receiver ended frames at word 13
    function automatic int scan_word();
        int first;
        logic [15:0] crc;

        first = 16 * (SCAN_CROSSING + 1);
        crc = 16'hFFFF;
        for (int k = 0; k < 13; k++) begin
            crc = crc_halfword(crc, stream_mem[first + k][31:16]);
            crc = crc_halfword(crc, stream_mem[first + k][15:0]);
        end
        crc = crc_halfword(crc, stream_mem[first + 13][31:16]);
        stream_mem[first + 13][15:0] = crc;
        return first + 13;
    endfunction

    // The pulse covers the rx edge that writes the word and no core edge,
    // so only the buffer entries load. Every entry then holds the word, and
    // word 15 of SCAN_CROSSING, not yet read, carries its clear CRC flag.
    task automatic scan_pulse(input int word);
        longint rx_fs_at;
        longint core_before;
        longint core_after;

        rx_fs_at    = rx_edge_fs(stream_start + longint'(word) + 1);
        core_before = core_edge_fs((rx_fs_at - core_edge_fs(0)) / core_fs);
        core_after  = core_before + core_fs;
        if (rx_fs_at - core_before < 2000 || core_after - rx_fs_at < 2000) begin
            fail("scan pulse: rx edge within 2 ps of a core edge");
        end
        #(real'((core_before + rx_fs_at) / 2) / 1.0e6 - $realtime);
        scan_en = 1'b1;
        #(real'((rx_fs_at + core_after) / 2) / 1.0e6 - $realtime);
        scan_en = 1'b0;
    endtask

    task automatic run_phase(input int phase);
        longint first_rx;
        longint word_zero;

        // Resets of both domains
        running    = 1'b0;
        link_reset = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_core(48);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        link_reset = 1'b0;
        wait_core(12);

        // Crossing 0 and the arrival of its word 0
        crossing_zero = core_count + 40;
        first_rx = (core_edge_fs(crossing_zero) + LINK_BASE * core_fs
                    - 1000 - rx_phase_fs + rx_fs - 1) / rx_fs;
        word_zero = first_rx;
        arrival_fs = rx_edge_fs(word_zero) - core_edge_fs(crossing_zero);
        stream_start = word_zero;
        delay_mode = int'(param_mem[4 + phase]);
        release_delay = choose_delay(delay_mode);
        fill_errors = 0;
        fill_error_edge = -10;
        for (int x = 0; x < MAX_CROSSINGS; x++) begin
            frame_error_seen[x] = 1'b0;
        end
        crc_errors = 0;
        frame_errors = 0;
        aligned_seen = 0;
        current_phase = 0;
        valid_crossings = 0;
        $display("phase %0d: arrival %0.3f cycles, release delay %0d (mode %0d)", phase,
                 real'(arrival_fs) / real'(core_fs), release_delay, delay_mode);
        running = 1'b1;
        if (test_name == "scan_load") begin
            fork
                scan_pulse(scan_word());
            join_none
        end

        run_end = crossing_zero + release_delay + 28 * crossings + FIT_LAG + 8;
        while (core_count < run_end) begin
            @(posedge core_clk);
        end
        running = 1'b0;

        // Phase results
        case (delay_mode)
            DELAY_HIGH: begin
                checks++;
                if (fill_errors == 0) begin
                    fail("delay above range: no fill error");
                end
            end
            DELAY_LOW: begin
                checks++;
                if (aligned_seen != 0) begin
                    fail("delay below range: lane reported aligned");
                end
            end
            default: begin
                checks++;
                if (fill_errors != 0) begin
                    fail($sformatf("%0d fill errors inside the legal delay range", fill_errors));
                end
                checks++;
                if (valid_crossings == 0) begin
                    fail("no crossing with a valid window");
                end
            end
        endcase
        if (param_mem[10] != 32'hFFFF_FFFF) begin
            checks++;
            if (crc_errors != int'(param_mem[10])) begin
                fail($sformatf("sts_crc_error pulses expected %0d, got %0d",
                               param_mem[10], crc_errors));
            end
            checks++;
            if (frame_errors < int'(param_mem[11]) || frame_errors > int'(param_mem[12])) begin
                fail($sformatf("sts_frame_error pulses expected %0d to %0d, got %0d",
                               param_mem[11], param_mem[12], frame_errors));
            end
        end
        $display("phase %0d: %0d crossings with a valid window, %0d fill errors", phase,
                 valid_crossings, fill_errors);
    endtask

    initial begin
        string prefix;

        trace = $test$plusargs("trace");
        test_name = "fit";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 0) begin
            random_state = 1;
        end
        void'(next_random());
        period_ns = 0.891;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_fs = longint'(period_ns * 1.0e6 / 4.0 + 0.5) * 4;
        rx_fs   = core_fs * 7 / 4;
        rx_phase_fs = longint'(next_random() % 32'(rx_fs));

        prefix = {"tests/cases/lane_", (test_name == "scan_load") ? "fit" : test_name, "_"};
        $readmemh({prefix, "param.hex"}, param_mem);
        $readmemh({prefix, "stream.hex"}, stream_mem);
        $readmemh({prefix, "cal.hex"}, cal_mem);
        $readmemh({prefix, "fit.hex"}, fit_mem);
        $readmemh({prefix, "window.hex"}, window_mem);
        $readmemh({prefix, "lock.hex"}, lock_mem);

        if (param_mem[0] !== 32'(SAMPLES)) begin
            fail($sformatf("case data for SAMPLES %0d, design has %0d", param_mem[0], SAMPLES));
        end
        crossings     = int'(param_mem[1]);
        stream_length = int'(param_mem[2]);
        phases        = int'(param_mem[3]);
        extra_words   = int'(param_mem[8]);
        lock_count    = int'(param_mem[9]);

        // Scan load: the fit case up to the crossing read during the pulse,
        // at a release delay that has the pulse inside that read. Its
        // frame must end with a CRC error, once, and its fits be flagged.
        if (test_name == "scan_load") begin
            crossings = SCAN_CROSSING + 1;
            phases = 1;
            param_mem[4] = DELAY_MID;
            param_mem[10] = 1;
            param_mem[11] = 1;
            param_mem[12] = 1;
            window_mem[SCAN_CROSSING][1:0] = 2'b10;
            window_mem[SCAN_CROSSING][4:3] = 2'd1;
            window_mem[SCAN_CROSSING][23:16] = window_mem[SCAN_CROSSING][31:24];
        end

        // Idle inputs
        core_count   = 0;
        rx_count     = 0;
        running      = 1'b0;
        link_reset   = 1'b1;
        checks       = 0;
        scan_en      = 1'b0;
        rx_rst_n     = 1'b0;
        rx_valid     = 1'b0;
        rx_data      = '0;
        core_rst_n   = 1'b0;
        aln_start    = 1'b0;
        aln_crossing = '0;
        aln_read     = 1'b0;
        aln_flush    = 1'b0;
        cal_valid    = 1'b0;
        cal_crystal  = '0;
        cal_row      = '0;
        cfg_tower    = param_mem[13][3:0];
        crossing_zero = 0;
        release_delay = 0;
        stream_start  = 0;

        for (int phase = 0; phase < phases; phase++) begin
            run_phase(phase);
        end

        if (checks == 0) begin
            fail("no check ran");
        end
        $display("%0d checks passed", checks);
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #100000;
        fail("watchdog");
    end

endmodule
