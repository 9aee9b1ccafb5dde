// ----------------------------------------------------------------------------
// ctt_top_tb.sv : self-checking testbench of the trigger block
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

module ctt_top_tb;
    import ctt_pkg::*;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------
    localparam int LANES        = 8;
    localparam int MAX_STREAM   = 32768;
    localparam int MAX_EXPECT   = 2048;
    localparam int MAX_EVENTS   = 256;
    localparam int MAX_SETUP    = 4096;
    localparam int MAX_VERTEX   = 8192;
    localparam int DIMENSIONS   = 10;
    localparam int OUTPUT_LAG   = 132;
    localparam int LINK_BASE    = 30;
    localparam int LINK_LEAD    = 40;
    localparam int PCLK_PS      = 10000;
    localparam int APB_TIMEOUT  = 600;
    localparam int HUNT_LANE    = 7;

    localparam int EV_WRITE           = 1;
    localparam int EV_WRITE_ERROR     = 2;
    localparam int EV_READ            = 3;
    localparam int EV_READ_ERROR      = 4;
    localparam int EV_WRITE_DELAY     = 5;
    localparam int EV_CORE_RESET      = 6;
    localparam int EV_APB_RESET       = 7;
    localparam int EV_SEGMENT         = 8;
    localparam int EV_READ_CROSSING   = 9;
    localparam int EV_CORE_RESET_LOOP = 10;
    localparam int EV_APB_RESET_LOOP  = 11;
    localparam int EV_WRITE_APB_RESET = 12;
    localparam int EV_READ_EITHER     = 13;
    localparam int EV_END             = 14;
    localparam int EV_LINKS_OFF       = 15;
    localparam int EV_READ_DELAY      = 16;
    localparam int EV_APB_IDLE        = 17;

    localparam int DELAY_RANDOM  = 0;
    localparam int DELAY_MIN     = 1;
    localparam int DELAY_MAX     = 2;
    localparam int DELAY_MID     = 5;
    localparam int DELAY_MID_UP  = 6;
    localparam int DELAY_ABOVE   = 7;
    localparam int DELAY_FORCED  = 8;

    localparam logic [15:0] REG_ID             = 16'h0000;
    localparam logic [15:0] REG_RELEASE_DELAY  = 16'h0008;
    localparam logic [15:0] REG_SEED_THRESHOLD = 16'h000C;
    localparam logic [15:0] REG_LATE_THRESHOLD = 16'h0010;
    localparam logic [15:0] REG_STATUS         = 16'h0014;
    localparam logic [15:0] REG_ERRORS         = 16'h0018;
    localparam logic [15:0] REG_CROSSING       = 16'h001C;
    localparam logic [15:0] REG_SCRATCH        = 16'h0020;
    localparam logic [31:0] ID_VALUE           = 32'h4354_5401;

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------
    logic [31:0]  param_mem  [0:63];
    logic [35:0]  stream_mem [0:MAX_STREAM-1];
    logic [327:0] expect_mem [0:MAX_EXPECT-1];
    logic [127:0] event_mem  [0:MAX_EVENTS-1];
    logic [127:0] setup_mem  [0:MAX_SETUP-1];
    logic [47:0]  vertex_mem [0:MAX_VERTEX-1];

    string  test_name;
    int     seed;
    int     segments;
    int     segment_count [0:3];
    int     expect_count;
    int     event_count;
    int     setup_count;
    int     vertex_count;
    int     offset_mode;
    int     figure;
    int     earliest_lane;
    longint stream_base   [LANES];
    int     stream_length [LANES];
    int     stream_offset [LANES];
    int     extra_words   [LANES];

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real        period_ns;
    longint     core_fs;
    longint     rx_fs;
    longint     pclk_fs;
    longint     rx_first_fs [LANES];
    bit         rx_run      [LANES];
    bit         link_hold   [LANES];
    longint     pclk_phase_fs;
    logic       core_clk = 1'b0;
    wire  [7:0] rx_clk;
    logic       pclk     = 1'b0;

    initial begin
        #0.001;
        forever begin
            #(real'(core_fs / 2) / 1.0e6);
            core_clk = ~core_clk;
        end
    end

    // A link clock runs only while its PHY is up: it stops after the link
    // is held in reset and restarts at rx_first_fs with a new phase
    for (genvar k = 0; k < LANES; k++) begin : g_rx_clock
        logic clock = 1'b0;

        initial begin
            forever begin
                wait (rx_run[k] === 1'b1);

                // $realtime is read here and not through a function, where
                // the simulator dropped its fraction of a nanosecond and
                // started the link up to 1 ns late
                #(real'(rx_first_fs[k]) / 1.0e6 - $realtime);
                rx_edges[k] = 0;
                while (rx_run[k]) begin
                    clock = 1'b1;
                    rx_edges[k] = rx_edges[k] + 1;
                    #(real'(rx_fs / 2) / 1.0e6);
                    clock = 1'b0;
                    #(real'(rx_fs / 2) / 1.0e6);
                end
            end
        end

        assign rx_clk[k] = clock;
    end

    initial begin
        #0.001;
        #(real'(pclk_phase_fs) / 1.0e6);
        forever begin
            pclk = ~pclk;
            #(real'(pclk_fs / 2) / 1.0e6);
        end
    end

    function automatic longint core_edge_fs(longint index);
        return 1000 + core_fs / 2 + index * core_fs;
    endfunction

    // Rising edges seen so far (a link's since its clock started); read
    // only on falling edges
    longint core_edges = 0;
    longint rx_edges [LANES];
    longint pclk_edges = 0;

    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
    end

    always @(posedge pclk) begin
        pclk_edges <= pclk_edges + 1;
    end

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
    wire  [7:0]  rx_rst_n;
    wire  [31:0] rx_data [LANES];
    wire  [7:0]  rx_valid;
    logic        core_rst_n;
    logic        vtx_valid;
    logic        vtx_bc0;
    logic [9:0]  vtx_z;
    logic        cand_frame;
    logic        cand_valid;
    logic [31:0] cand_data;
    logic        presetn;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [15:0] paddr;
    logic [31:0] pwdata;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [35:0] scan_out;
    logic        scan_en = 1'b0;

    ctt_top dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rx_clk0    (rx_clk[0]),
        .rx_clk1    (rx_clk[1]),
        .rx_clk2    (rx_clk[2]),
        .rx_clk3    (rx_clk[3]),
        .rx_clk4    (rx_clk[4]),
        .rx_clk5    (rx_clk[5]),
        .rx_clk6    (rx_clk[6]),
        .rx_clk7    (rx_clk[7]),
        .rx_rst_n0  (rx_rst_n[0]),
        .rx_rst_n1  (rx_rst_n[1]),
        .rx_rst_n2  (rx_rst_n[2]),
        .rx_rst_n3  (rx_rst_n[3]),
        .rx_rst_n4  (rx_rst_n[4]),
        .rx_rst_n5  (rx_rst_n[5]),
        .rx_rst_n6  (rx_rst_n[6]),
        .rx_rst_n7  (rx_rst_n[7]),
        .rx_data0   (rx_data[0]),
        .rx_data1   (rx_data[1]),
        .rx_data2   (rx_data[2]),
        .rx_data3   (rx_data[3]),
        .rx_data4   (rx_data[4]),
        .rx_data5   (rx_data[5]),
        .rx_data6   (rx_data[6]),
        .rx_data7   (rx_data[7]),
        .rx_valid0  (rx_valid[0]),
        .rx_valid1  (rx_valid[1]),
        .rx_valid2  (rx_valid[2]),
        .rx_valid3  (rx_valid[3]),
        .rx_valid4  (rx_valid[4]),
        .rx_valid5  (rx_valid[5]),
        .rx_valid6  (rx_valid[6]),
        .rx_valid7  (rx_valid[7]),
        .vtx_valid  (vtx_valid),
        .vtx_bc0    (vtx_bc0),
        .vtx_z      (vtx_z),
        .cand_frame (cand_frame),
        .cand_valid (cand_valid),
        .cand_data  (cand_data),
        .pclk       (pclk),
        .presetn    (presetn),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .scan_clk   (1'b0),
        .scan_mode  (1'b0),
        .scan_en    (scan_en),
        .scan_in    (36'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Result bookkeeping
    // ------------------------------------------------------------------------
    longint checks = 0;

    // Only the first mismatch is reported; $finish ends the run at the end
    // of this time step
    bit failed = 1'b0;
    bit keep_going;
    int mismatches = 0;

    task automatic fail(input string message);
        if (failed) begin
            if (keep_going && mismatches < 40) begin
                mismatches++;
                $display("also: %s (core edge %0d from crossing 0)", message,
                         core_edges - crossing_zero);
            end
            return;
        end
        failed = 1'b1;
        $display("BENCH FAIL %s: %s (core edge %0d from crossing 0, time %0t)", test_name, message,
                 core_edges - crossing_zero, $realtime);
        if (keep_going) begin
            return;
        end
        $finish;
        #1;
    endtask

    // ------------------------------------------------------------------------
    // Timeline
    // ------------------------------------------------------------------------
    bit     running = 1'b0;
    longint crossing_zero;
    longint release_delay [2];
    longint arrival_fs [LANES];
    longint stream_start [LANES];

    function automatic longint slot_edge(longint slot, longint offset);
        return crossing_zero + 28 * slot + offset;
    endfunction

    // ------------------------------------------------------------------------
    // Link streams, driven on the falling edge for the next rising edge
    // ------------------------------------------------------------------------
    // Words of the scan_hunt run by rx edge, which replace the stream
    logic [31:0] hunt_words [longint];

    for (genvar k = 0; k < LANES; k++) begin : g_link
        logic        reset_n = 1'b0;
        logic        valid   = 1'b0;
        logic [31:0] data    = '0;

        always @(negedge rx_clk[k]) begin
            longint index;
            logic [35:0] entry;

            index = rx_edges[k] + 1 - stream_start[k];
            entry = 36'd0;
            if (running && index >= 0 && index < stream_length[k]) begin
                entry = stream_mem[stream_offset[k] + int'(index)];
            end
            reset_n = ~(link_hold[k] | (rx_edges[k] < 20) | entry[33]);
            valid   = entry[32];
            data    = entry[32] ? entry[31:0] : 32'hBEEF_0000 | 32'(index & 16'hFFFF);
            if (k == HUNT_LANE && hunt_words.exists(rx_edges[k] + 1)) begin
                valid = 1'b1;
                data  = hunt_words[rx_edges[k] + 1];
            end
        end

        assign rx_rst_n[k] = reset_n;
        assign rx_valid[k] = valid;
        assign rx_data[k]  = data;
    end

    // ------------------------------------------------------------------------
    // Vertex words
    // ------------------------------------------------------------------------
    int vertex_next = 0;

    function automatic longint vertex_edge(int index);
        return slot_edge(longint'($signed(vertex_mem[index][47:32])),
                         longint'(vertex_mem[index][31:24]));
    endfunction

    always @(negedge core_clk) begin
        vtx_valid = 1'b0;
        vtx_bc0   = 1'b0;
        vtx_z     = 10'h3FF;
        if (running) begin
            while (vertex_next < vertex_count && vertex_edge(vertex_next) < core_edges) begin
                vertex_next++;
            end
            if (vertex_next < vertex_count && vertex_edge(vertex_next) == core_edges) begin
                vtx_valid = vertex_mem[vertex_next][16];
                vtx_bc0   = vertex_mem[vertex_next][17];
                vtx_z     = vertex_mem[vertex_next][9:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Candidate checker
    // ------------------------------------------------------------------------
    int          segment = -1;
    longint      segment_zero;
    longint      segment_frames;
    int          expect_next = 0;
    logic [3:0]  phase [DIMENSIONS];
    int          delay_select;
    longint      last_frame = -1;
    longint      quiet_from = -1;
    longint      spacing_excuse = -1;
    longint      frame_edge;
    int          slot_index = -1;
    bit          slot_checked;
    logic [7:0]  slot_valid;
    logic [31:0] slot_data [8];
    longint      spacing_min = 0;
    longint      spacing_max = 0;
    longint      crossings_checked = 0;
    longint      latency_min = 1 << 30;
    longint      latency_max = -1;

    function automatic string words_text(int count, logic [255:0] words);
        string text;
        text = $sformatf("%0d:", count);
        for (int i = 0; i < count; i++) begin
            text = {text, $sformatf(" %08h", words[32 * i +: 32])};
        end
        return text;
    endfunction

    task automatic start_segment(input int index, input longint zero);
        segment = index;
        segment_zero = zero;
        segment_frames = 0;
        delay_select = 0;
        quiet_from = -1;
        spacing_excuse = -1;
        last_frame = -1;
        for (int d = 0; d < DIMENSIONS; d++) begin
            phase[d] = 4'd0;
        end
        while (expect_next < expect_count && int'(expect_mem[expect_next][327:324]) < index) begin
            expect_next++;
        end
    endtask

    task automatic end_segment();
        if (segment >= 0) begin
            checks++;
            if (segment_frames < segment_count[segment]) begin
                fail($sformatf("segment %0d: %0d of %0d crossings came out", segment,
                               segment_frames, segment_count[segment]));
            end
        end
        segment = -1;
        last_frame = -1;
    endtask

    // Crossing of a frame from its time, under the release delay in force
    // or the other one; every crossing must come out, in order
    function automatic longint frame_crossing(longint edge_seen);
        longint offset;
        longint crossing;
        offset = edge_seen - segment_zero - OUTPUT_LAG;
        crossing = -1;
        if (offset < release_delay[0] && offset < release_delay[1]) begin
            return -1;
        end
        if ((offset - release_delay[delay_select]) % 28 == 0) begin
            crossing = (offset - release_delay[delay_select]) / 28;
        end
        else if ((offset - release_delay[1 - delay_select]) % 28 == 0) begin
            crossing = (offset - release_delay[1 - delay_select]) / 28;
        end
        return crossing;
    endfunction

    task automatic check_crossing(input longint crossing, input longint edge_seen);
        int           count;
        logic [255:0] words;
        int           best;
        int           best_sum;
        int           first_allowed;
        logic [327:0] entry;
        bit           listed;
        longint       expected_edge;
        bit           fits;
        int           sum;

        // Observed slot
        count = 0;
        words = '0;
        for (int i = 0; i < 8; i++) begin
            if (slot_valid[i] === 1'b1) begin
                if (count != i) begin
                    fail($sformatf("crossing %0d: cand_valid gap in slot %0d", crossing, i));
                end
                count++;
                words[32 * i +: 32] = slot_data[i];
            end
        end
        if (crossing < 0 && keep_going && segment_frames == 0) begin
            $display("also: segment %0d starts with release delay %0d", segment,
                     edge_seen - segment_zero - OUTPUT_LAG);
            release_delay[delay_select] = edge_seen - segment_zero - OUTPUT_LAG;
            crossing = 0;
        end
        if (crossing < 0) begin
            fail($sformatf("segment %0d: cand_frame %0d cycles after the segment's bc0 fits no crossing under release delay %0d or %0d (output lag %0d)",
                           segment, edge_seen - segment_zero, release_delay[0], release_delay[1],
                           OUTPUT_LAG));
        end
        if (crossing != segment_frames) begin
            fail($sformatf("segment %0d: crossing %0d came out after crossing %0d, %0d missing",
                           segment, crossing, segment_frames - 1, crossing - segment_frames));
        end
        segment_frames = crossing;
        if (crossing >= segment_count[segment]) begin
            return;
        end
        crossings_checked++;
        checks++;

        // Alternatives of this crossing
        best = -1;
        best_sum = 1 << 30;
        first_allowed = -1;
        listed = 1'b0;
        for (int i = expect_next; i < expect_count; i++) begin
            entry = expect_mem[i];
            if (int'(entry[327:324]) != segment || longint'(entry[319:304]) > crossing) begin
                break;
            end
            if (longint'(entry[319:304]) < crossing) begin
                continue;
            end
            listed = 1'b1;
            fits = 1'b1;
            sum = 0;
            for (int d = 0; d < DIMENSIONS; d++) begin
                if (entry[264 + 4 * d +: 4] < phase[d]) begin
                    fits = 1'b0;
                end
                sum += int'(entry[264 + 4 * d +: 4]);
            end
            if (!fits) begin
                continue;
            end
            if (first_allowed < 0) begin
                first_allowed = i;
            end
            expected_edge = segment_zero + 28 * crossing
                            + release_delay[entry[320]] + OUTPUT_LAG;
            if (expected_edge != edge_seen || int'(entry[263:256]) != count ||
                entry[255:0] !== words) begin
                continue;
            end
            if (sum < best_sum) begin
                best = i;
                best_sum = sum;
            end
        end

        if (!listed) begin
            expected_edge = segment_zero + 28 * crossing
                            + release_delay[delay_select] + OUTPUT_LAG;
            if (expected_edge != edge_seen) begin
                fail($sformatf("crossing %0d: cand_frame at edge %0d, expected %0d", crossing,
                               edge_seen - crossing_zero, expected_edge - crossing_zero));
            end
            if (count != 0) begin
                fail($sformatf("crossing %0d: expected no candidate, got %s", crossing,
                               words_text(count, words)));
            end
            return;
        end
        if (best < 0) begin
            if (first_allowed < 0) begin
                fail($sformatf("crossing %0d: no alternative left for the phase reached", crossing));
            end
            entry = expect_mem[first_allowed];
            expected_edge = segment_zero + 28 * crossing + release_delay[entry[320]] + OUTPUT_LAG;
            fail($sformatf("crossing %0d of segment %0d: expected %s at edge %0d, got %s at edge %0d",
                           crossing, segment, words_text(int'(entry[263:256]), entry[255:0]),
                           expected_edge - crossing_zero, words_text(count, words),
                           edge_seen - crossing_zero));
        end
        entry = expect_mem[best];
        for (int d = 0; d < DIMENSIONS; d++) begin
            phase[d] = entry[264 + 4 * d +: 4];
        end
        delay_select = int'(entry[320]);
    endtask

    always @(negedge core_clk) begin
        longint edge_now;
        longint latency;

        edge_now = core_edges;
        if (running) begin

            // Slot framing
            if (cand_frame === 1'b1) begin
                if (slot_index > 0) begin
                    fail("cand_frame inside the slot of the previous crossing");
                end
                if ((segment < 0 && !(quiet_from >= 0 && edge_now <= quiet_from)) ||
                    (quiet_from >= 0 && edge_now > quiet_from)) begin
                    fail("cand_frame while no crossing is released");
                end
                slot_checked = (segment >= 0);
                if (last_frame >= 0 && edge_now - last_frame != 28 && edge_now > spacing_excuse) begin
                    fail($sformatf("cand_frame %0d cycles after the previous one", edge_now - last_frame));
                end
                if (last_frame >= 0) begin
                    if (spacing_min == 0 || edge_now - last_frame < spacing_min) begin
                        spacing_min = edge_now - last_frame;
                    end
                    if (edge_now - last_frame > spacing_max) begin
                        spacing_max = edge_now - last_frame;
                    end
                end
                last_frame = edge_now;
                frame_edge = edge_now;
                slot_index = 0;

                // Latency from the release of the crossing due
                if (segment >= 0 && segment_frames < segment_count[segment]) begin
                    latency = edge_now - segment_zero - 28 * segment_frames
                              - release_delay[delay_select];
                    latency_min = (latency < latency_min) ? latency : latency_min;
                    latency_max = (latency > latency_max) ? latency : latency_max;
                end
            end
            else if (cand_frame !== 1'b0) begin
                fail($sformatf("cand_frame is %b", cand_frame));
            end
            else if (last_frame >= 0 && edge_now - last_frame > 28 && edge_now > spacing_excuse &&
                     quiet_from < 0) begin
                fail("cand_frame missing 28 cycles after the previous one");
            end

            // Slot contents
            if (cand_valid === 1'b0 && cand_data !== 32'd0) begin
                fail($sformatf("cand_data %h without cand_valid", cand_data));
            end
            if (slot_index >= 0) begin
                slot_valid[slot_index] = cand_valid;
                slot_data[slot_index] = cand_data;
                if (cand_valid !== 1'b0 && cand_valid !== 1'b1) begin
                    fail($sformatf("cand_valid is %b in a slot", cand_valid));
                end
                slot_index++;
                if (slot_index == 8) begin
                    slot_index = -1;
                    if (slot_checked && segment >= 0) begin
                        check_crossing(frame_crossing(frame_edge), frame_edge);
                        segment_frames++;
                    end
                end
            end
            else if (cand_valid !== 1'b0) begin
                fail("cand_valid outside the eight slot cycles");
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------
    typedef struct {
        bit          write;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] mask;
        logic [31:0] other;
        int          expect_kind;
        longint      not_before;
        int          reset_after;
        string       label;
    } apb_op_t;

    localparam int EXPECT_OK        = 0;
    localparam int EXPECT_ERROR     = 1;
    localparam int EXPECT_OK_OR_ERR = 2;
    localparam int EXPECT_EITHER    = 3;
    localparam int EXPECT_CROSSING  = 4;
    localparam int EXPECT_ANY       = 5;

    apb_op_t     apb_queue [$];
    apb_op_t     apb_current;
    longint      apb_current_start;
    bit          apb_busy = 1'b0;
    logic [31:0] apb_last_data;
    bit          apb_last_error;
    bit          apb_last_aborted;
    longint      apb_quiet_until = 0;
    int          apb_reset_request = 0;

    function automatic apb_op_t make_op(bit write, logic [15:0] address, logic [31:0] data,
                                        logic [31:0] mask, int expect_kind, string label);
        apb_op_t op;
        op.write = write;
        op.address = address;
        op.data = data;
        op.mask = mask;
        op.other = '0;
        op.expect_kind = expect_kind;
        op.not_before = 0;
        op.reset_after = -1;
        op.label = label;
        return op;
    endfunction

    task automatic apb_idle_wait();
        while (apb_queue.size() != 0 || apb_busy) begin
            @(negedge pclk);
        end
    endtask

    // Crossing number now, for the CROSSING register
    function automatic longint crossing_now(longint edge_now);
        if (segment < 0 || edge_now <= segment_zero) begin
            return -1;
        end
        return ((edge_now - segment_zero - 1) / 28) % ORBIT_CROSSINGS;
    endfunction

    task automatic apb_execute(input apb_op_t op);
        int     waited;
        longint core_start;
        longint low;
        longint high;
        logic [31:0] value;
        bit     error;
        bit     aborted;

        while (pclk_edges < op.not_before) begin
            @(negedge pclk);
        end
        if (apb_trace) begin
            $display("apb start %s %h at pclk %0d (%s)", op.write ? "write" : "read", op.address,
                     pclk_edges, op.label);
        end
        apb_current = op;
        apb_current_start = pclk_edges;

        // Setup and access phases, driven on falling edges and sampled on
        // rising edges
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = op.write;
        paddr   = op.address;
        pwdata  = op.write ? op.data : 32'h0BAD_F00D;
        core_start = core_edges;
        if (op.reset_after >= 0) begin
            apb_reset_request = op.reset_after + 1;
        end
        @(negedge pclk);
        aborted = (presetn !== 1'b1);
        penable = 1'b1;
        waited = 0;
        value = '0;
        error = 1'b0;
        while (!aborted) begin
            @(posedge pclk);
            if (presetn !== 1'b1) begin
                aborted = 1'b1;
                break;
            end
            if (pready === 1'b1) begin
                value = prdata;
                error = pslverr;
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                fail($sformatf("APB %s %h: no pready after %0d cycles", op.write ? "write" : "read",
                               op.address, waited));
            end
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        if (apb_trace) begin
            $display("apb %s %h: %0d wait cycles, pslverr %b, data %h, ends at slot %0d + %0d",
                     op.write ? "write" : "read", op.address, waited, error, value,
                     (core_edges - crossing_zero) / 28, (core_edges - crossing_zero) % 28);
        end
        apb_last_aborted = aborted;
        apb_last_data = value;
        apb_last_error = error;
        if (aborted) begin
            apb_quiet_until = pclk_edges + 2;
            return;
        end

        // Response
        checks++;
        if (error !== 1'b0 && error !== 1'b1) begin
            fail($sformatf("%s: pslverr is %b", op.label, error));
        end
        case (op.expect_kind)
            EXPECT_OK: begin
                if (error) begin
                    fail($sformatf("%s %h: unexpected PSLVERR", op.label, op.address));
                end
                if (!op.write && ((value ^ op.data) & op.mask) != 0) begin
                    fail($sformatf("%s %h: expected %h under mask %h, got %h", op.label, op.address,
                                   op.data, op.mask, value));
                end
            end
            EXPECT_ERROR: begin
                if (!error) begin
                    fail($sformatf("%s %h: PSLVERR expected", op.label, op.address));
                end
            end
            EXPECT_OK_OR_ERR: begin
                if (!error && !op.write && ((value ^ op.data) & op.mask) != 0) begin
                    fail($sformatf("%s %h: expected %h or PSLVERR, got %h", op.label, op.address,
                                   op.data, value));
                end
            end
            EXPECT_EITHER: begin
                if (error) begin
                    fail($sformatf("%s %h: unexpected PSLVERR", op.label, op.address));
                end
                if (((value ^ op.data) & op.mask) != 0 && ((value ^ op.other) & op.mask) != 0) begin
                    fail($sformatf("%s %h: expected %h or %h, got %h", op.label, op.address,
                                   op.data, op.other, value));
                end
            end
            EXPECT_CROSSING: begin
                if (error) begin
                    fail("CROSSING read: unexpected PSLVERR");
                end
                low = crossing_now(core_start);
                high = crossing_now(core_edges);
                if (low < 0 || !((low <= high && value[11:0] >= low && value[11:0] <= high) ||
                                 (low > high && (value[11:0] >= low || value[11:0] <= high)))) begin
                    fail($sformatf("CROSSING read %0d, expected %0d to %0d", value[11:0], low, high));
                end
            end
            default: begin
            end
        endcase
    endtask

    initial begin
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = '0;
        pwdata  = '0;
        forever begin
            @(negedge pclk);
            if (apb_queue.size() != 0 && presetn === 1'b1 && pclk_edges >= apb_quiet_until) begin
                apb_op_t op;
                apb_busy = 1'b1;
                op = apb_queue.pop_front();
                apb_execute(op);
                apb_busy = 1'b0;
            end
        end
    end

    bit apb_trace;

    // pready and pslverr belong to the access phase, sampled on the rising
    // edge as the slave's own registers see the request
    always @(posedge pclk) begin
        if (presetn === 1'b1 && pclk_edges >= apb_quiet_until &&
            (pready === 1'b1 || pslverr === 1'b1) && !(psel === 1'b1 && penable === 1'b1)) begin
            fail($sformatf("pready %b pslverr %b outside an access phase", pready, pslverr));
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    longint core_reset_end = 0;
    longint apb_reset_end  = 0;

    task automatic core_reset_pulse(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        quiet_from = core_edges + 8;
        spacing_excuse = core_edges + 1_000_000_000;
        end_segment();
        repeat (cycles) begin
            @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        core_reset_end = pclk_edges;
    endtask

    task automatic apb_reset_pulse(input int cycles);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (cycles) begin
            @(negedge pclk);
        end
        presetn = 1'b1;
        apb_reset_end = pclk_edges;
    endtask

    // An APB reset requested by a transfer, a set number of cycles after its
    // setup phase
    initial begin
        forever begin
            @(negedge pclk);
            if (apb_reset_request > 0) begin
                apb_reset_request--;
                if (apb_reset_request == 0) begin
                    presetn = 1'b0;
                    repeat (8) begin
                        @(negedge pclk);
                    end
                    presetn = 1'b1;
                    apb_reset_end = pclk_edges;
                end
            end
        end
    end

    // First accesses after a core reset: the APB side may still see the
    // reset for a few cycles, later accesses must answer normally
    task automatic after_core_reset(input logic [31:0] expected_seed);
        apb_op_t op;
        op = make_op(1'b0, REG_SEED_THRESHOLD, expected_seed, 32'hFFFF, EXPECT_OK_OR_ERR,
                     "first read after core reset");
        apb_queue.push_front(op);
        op = make_op(1'b0, REG_SEED_THRESHOLD, expected_seed, 32'hFFFF, EXPECT_OK,
                     "read after core reset");
        op.not_before = core_reset_end + 6;
        apb_queue.push_back(op);
    endtask

    task automatic after_apb_reset();
        apb_op_t op;
        op = make_op(1'b0, REG_ID, ID_VALUE, 32'hFFFF_FFFF, EXPECT_OK_OR_ERR,
                     "first read after APB reset");
        apb_queue.push_front(op);
        op = make_op(1'b0, REG_SCRATCH, 32'd0, 32'hFFFF_FFFF, EXPECT_OK, "SCRATCH after APB reset");
        op.not_before = apb_reset_end + 6;
        apb_queue.push_back(op);
    endtask

    // ------------------------------------------------------------------------
    // Resets in each cycle of a transfer between clocks
    // ------------------------------------------------------------------------
    task automatic core_reset_loop(input int last, input int step);
        apb_op_t op;
        longint  start;
        int      outcome [3];

        outcome = '{0, 0, 0};
        for (int offset = 0; offset <= last; offset += step) begin
            apb_idle_wait();
            op = make_op(1'b1, REG_SEED_THRESHOLD, 32'h1000 + 32'(offset), 32'hFFFF, EXPECT_ANY,
                         "write during core reset");
            @(negedge pclk);
            apb_queue.push_back(op);
            while (!apb_busy) begin
                @(negedge core_clk);
            end
            start = core_edges;
            while (core_edges < start + offset) begin
                @(negedge core_clk);
            end
            core_reset_pulse(40);
            while (apb_busy) begin
                @(negedge pclk);
            end
            outcome[apb_last_aborted ? 2 : (apb_last_error ? 1 : 0)]++;
            after_core_reset(32'd256);
            apb_idle_wait();
        end
        $display("core reset in a transfer: %0d writes completed, %0d answered PSLVERR",
                 outcome[0], outcome[1]);
    endtask

    task automatic apb_reset_loop(input int last);
        apb_op_t     op;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int          aborted;
        int          kept;

        op = make_op(1'b0, REG_LATE_THRESHOLD, 32'd0, 32'd0, EXPECT_ANY, "LATE_THRESHOLD");
        apb_queue.push_back(op);
        apb_idle_wait();
        old_value = apb_last_data & 32'hFFF;
        aborted = 0;
        kept = 0;
        for (int offset = 0; offset <= last; offset++) begin
            new_value = (old_value + 32'd37 + 32'(offset)) & 32'hFFF;
            op = make_op(1'b1, REG_LATE_THRESHOLD, new_value, 32'hFFF, EXPECT_OK,
                         "write during APB reset");
            op.reset_after = offset;
            apb_queue.push_back(op);
            apb_idle_wait();
            aborted += int'(apb_last_aborted);
            while (presetn !== 1'b1 || apb_reset_request != 0) begin
                @(negedge pclk);
            end
            after_apb_reset();
            op = make_op(1'b0, REG_LATE_THRESHOLD, old_value, 32'hFFF, EXPECT_EITHER,
                         "LATE_THRESHOLD after APB reset");
            op.other = new_value;
            op.not_before = apb_reset_end + 6;
            apb_queue.push_back(op);
            apb_idle_wait();
            kept += int'((apb_last_data & 32'hFFF) == old_value);
            old_value = apb_last_data & 32'hFFF;
        end
        $display("APB reset in a transfer: %0d writes cut, %0d left the old value", aborted, kept);
    endtask

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    task automatic run_event(input logic [127:0] entry, input bit in_setup);
        int          kind;
        logic [31:0] arg0;
        logic [31:0] arg1;
        logic [31:0] arg2;
        apb_op_t     op;

        kind = int'(entry[103:96]);
        arg0 = entry[95:64];
        arg1 = entry[63:32];
        arg2 = entry[31:0];
        case (kind)
            EV_WRITE: begin
                apb_queue.push_back(make_op(1'b1, arg0[15:0], arg1, 32'hFFFF_FFFF, EXPECT_OK, "write"));
            end
            EV_WRITE_ERROR: begin
                apb_queue.push_back(make_op(1'b1, arg0[15:0], arg1, 32'hFFFF_FFFF, EXPECT_ERROR,
                                            "write"));
            end
            EV_READ: begin
                apb_queue.push_back(make_op(1'b0, arg0[15:0], arg1, arg2, EXPECT_OK, "read"));
            end
            EV_READ_ERROR: begin
                apb_queue.push_back(make_op(1'b0, arg0[15:0], 32'd0, 32'd0, EXPECT_ERROR, "read"));
            end
            EV_WRITE_DELAY: begin
                apb_queue.push_back(make_op(1'b1, REG_RELEASE_DELAY, 32'(release_delay[arg0[0]]),
                                            32'h1FF, EXPECT_OK, "RELEASE_DELAY write"));
                if (!in_setup) begin
                    spacing_excuse = core_edges + 28 * 16;
                end
            end
            EV_CORE_RESET: begin
                fork
                    begin
                        core_reset_pulse(int'(arg0));
                        after_core_reset(32'd256);
                    end
                join_none
            end
            EV_APB_RESET: begin
                fork
                    begin
                        apb_reset_pulse(int'(arg0));
                        after_apb_reset();
                    end
                join_none
            end
            EV_SEGMENT: begin
                start_segment(int'(arg0), slot_edge(longint'($signed(entry[127:112])),
                                                    longint'(entry[111:104])));
            end
            EV_READ_CROSSING: begin
                apb_queue.push_back(make_op(1'b0, REG_CROSSING, 32'd0, 32'hFFF, EXPECT_CROSSING,
                                            "CROSSING read"));
            end
            EV_CORE_RESET_LOOP: begin
                core_reset_loop(int'(arg0), int'(arg1));
            end
            EV_APB_RESET_LOOP: begin
                apb_reset_loop(int'(arg0));
            end
            EV_WRITE_APB_RESET: begin
                op = make_op(1'b1, arg0[15:0], arg1, 32'hFFFF_FFFF, EXPECT_OK,
                             "write during APB reset");
                op.reset_after = int'(arg2);
                apb_queue.push_back(op);
            end
            EV_READ_DELAY: begin
                apb_queue.push_back(make_op(1'b0, REG_RELEASE_DELAY, 32'(release_delay[arg0[0]]),
                                            32'h1FF, EXPECT_OK, "RELEASE_DELAY read"));
            end
            EV_APB_IDLE: begin
                if (apb_queue.size() != 0 || apb_busy) begin
                    fail($sformatf("APB accesses pending before a bc0: %s %h (%s) without pready for %0d pclk cycles",
                                   apb_current.write ? "write" : "read", apb_current.address,
                                   apb_current.label, pclk_edges - apb_current_start));
                end
            end
            EV_LINKS_OFF: begin
                for (int k = 0; k < LANES; k++) begin
                    link_hold[k] = 1'b1;
                end
                repeat (48) begin
                    @(negedge core_clk);
                end
                for (int k = 0; k < LANES; k++) begin
                    rx_run[k] = 1'b0;
                end
            end
            EV_READ_EITHER: begin
                op = make_op(1'b0, arg0[15:0], arg1, 32'hFFFF_FFFF, EXPECT_EITHER, "read");
                op.other = arg2;
                apb_queue.push_back(op);
            end
            default: begin
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Lock loss latency of a link reset
    // ------------------------------------------------------------------------
    // A link reset that falls between rx edges E0 and E1 asserts the lane's
    // rx reset at E2 and clears its lock register at E3. With c the first
    // core edge after E3, the lock bit then passes the two synchronizer
    // stages (c, c + 1), aln_locked (c + 2) and the STATUS register (c + 3).
    // A STATUS read whose request is first sampled at c + 1 takes the
    // register at c + 3 and must read the lane unlocked. A reset asserted
    // one rx edge late would still read locked there.
    localparam int     LOCK_LANE   = 7;
    localparam longint EDGE_MARGIN = 20000;  // fs

    // Index of the last core edge at or before a time
    function automatic longint core_index(longint time_fs);
        return (time_fs - core_edge_fs(0)) / core_fs;
    endfunction

    task automatic lock_loss_check();
        longint pclk_fs_at;
        longint now_fs;
        longint core_before;
        longint rx_index;
        longint rx_e3;
        longint rx_e0;
        bit     found;
        apb_op_t op;

        apb_queue.push_back(make_op(1'b0, REG_STATUS, 32'h1 << (8 + LOCK_LANE),
                                    32'h1 << (8 + LOCK_LANE), EXPECT_OK,
                                    "STATUS read before the link reset"));
        apb_idle_wait();

        // A pclk edge P between core edges c and c + 1, and an rx edge E3
        // between c - 1 and c, each clear of the other clock's edges
        now_fs = longint'($realtime * 1.0e6);
        found = 1'b0;
        for (longint n = (now_fs - 1000 - pclk_phase_fs) / pclk_fs + 2; n < 100000 && !found; n++) begin
            pclk_fs_at = 1000 + pclk_phase_fs + n * pclk_fs;
            core_before = core_edge_fs(core_index(pclk_fs_at));
            if (pclk_fs_at - core_before < EDGE_MARGIN || core_before + core_fs - pclk_fs_at < EDGE_MARGIN) begin
                continue;
            end
            rx_index = (core_before - core_fs + EDGE_MARGIN - rx_first_fs[LOCK_LANE] + rx_fs - 1) / rx_fs;
            rx_e3 = rx_first_fs[LOCK_LANE] + rx_index * rx_fs;
            rx_e0 = rx_e3 - 3 * rx_fs;
            if (rx_e3 <= core_before - EDGE_MARGIN && rx_e0 > now_fs + pclk_fs && pclk_fs_at - pclk_fs / 2 > now_fs) begin
                found = 1'b1;
            end
        end
        checks++;
        if (!found || rx_run[LOCK_LANE] !== 1'b1 || link_hold[LOCK_LANE] !== 1'b0) begin
            fail("lock loss check: no link clock or no edge pair to place the link reset");
            return;
        end

        // Reset sampled on the falling edge after E0, setup phase from the
        // falling pclk edge before P, which may come first
        op = make_op(1'b0, REG_STATUS, 32'h0, 32'h1 << (8 + LOCK_LANE), EXPECT_OK,
                     $sformatf("STATUS read at the lock loss of lane %0d", LOCK_LANE));
        fork
            begin
                #(real'(rx_e0 + rx_fs / 4) / 1.0e6 - $realtime);
                link_hold[LOCK_LANE] = 1'b1;
            end
            begin
                #(real'(pclk_fs_at - pclk_fs / 2) / 1.0e6 - $realtime);
                apb_busy = 1'b1;
                apb_execute(op);
                apb_busy = 1'b0;
            end
        join
    endtask

    // ------------------------------------------------------------------------
    // Scan load while a lane hunts
    // ------------------------------------------------------------------------
    // The lane is aligned on crossings c-2 and c-1, and frames c and c+1
    // have no sync, so the receiver hunts from word 0 of c+1 while the words
    // of c are unread. The next word is a word 0 of c+2, which a scan_en
    // pulse at no core edge loads with its first flag into every buffer
    // entry, so the unread entries become copies that are due and kept. The
    // release delay is raised by HUNT_HOLD cycles after the lock loss, so
    // that the lane relocks before the release of c+2, reads the copies as
    // its frame and must report it bad.
    localparam int HUNT_EARLY = 22;
    localparam int HUNT_HOLD  = 20;

    function automatic logic [15:0] crc_halfword(input logic [15:0] crc_in, input logic [15:0] data);
        logic [15:0] crc;
        crc = crc_in;
        for (int i = 15; i >= 0; i--) begin
            crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    function automatic longint rx_edge_fs(int lane, longint edge_index);
        return rx_first_fs[lane] + (edge_index - 1) * rx_fs;
    endfunction

    // One frame from rx edge first on, with a good CRC
    task automatic hunt_frame(input longint first, input longint crossing, input bit sync);
        logic [15:0] crc;
        logic [31:0] word;

        crc = 16'hFFFF;
        for (int w = 0; w < FRAME_WORDS; w++) begin
            if (w == 0) begin
                word = {sync ? SYNC_WORD : 16'h0000, 12'(crossing), 4'(HUNT_LANE)};
            end
            else begin
                word = {16'(1000 + 16 * w), 16'(1001 + 16 * w)};
            end
            crc = crc_halfword(crc, word[31:16]);
            if (w == FRAME_WORDS - 1) begin
                word[15:0] = crc;
            end
            crc = crc_halfword(crc, word[15:0]);
            hunt_words[first + w] = word;
        end
    endtask

    task automatic scan_hunt_check();
        longint delay;
        longint crossing;
        longint release_edge;
        longint word_zero [6];
        longint hunt_word;
        longint rx_fs_at;
        longint core_before;
        longint core_after;

        // Link reset, so that the buffer's write pointer starts from 0, and
        // ERRORS cleared of the case
        apb_idle_wait();
        link_hold[HUNT_LANE] = 1'b1;
        repeat (32) begin
            @(negedge core_clk);
        end
        link_hold[HUNT_LANE] = 1'b0;
        apb_queue.push_back(make_op(1'b1, REG_ERRORS, 32'h00FF_FFFF, 32'hFFFF_FFFF, EXPECT_OK,
                                    "ERRORS clear"));
        apb_idle_wait();

        // Word 0 of each frame reaches the receiver HUNT_EARLY cycles before
        // the release of its crossing
        delay = release_delay[delay_select];
        crossing = (core_edges + 28 * 8 - segment_zero - delay) / 28;
        for (int f = 0; f < 6; f++) begin
            word_zero[f] = (core_edge_fs(segment_zero + 28 * (crossing - 4 + f) + delay)
                            - HUNT_EARLY * core_fs - rx_first_fs[HUNT_LANE]) / rx_fs;
        end

        // Confirmation, lock and alignment
        hunt_frame(word_zero[0], crossing + 100, 1'b1);
        hunt_frame(word_zero[1], crossing + 101, 1'b1);
        hunt_frame(word_zero[2], crossing - 2, 1'b1);
        hunt_frame(word_zero[3], crossing - 1, 1'b1);

        // Two missing sync patterns, the word 0 of c+2, then two more sync
        // words to relock and a frame of a crossing never due
        hunt_frame(word_zero[4], crossing, 1'b0);
        hunt_word = word_zero[5] + 1;
        hunt_words[word_zero[5]] = {16'h0000, 12'(crossing + 1), 4'(HUNT_LANE)};
        hunt_words[hunt_word] = {SYNC_WORD, 12'(crossing + 2), 4'(HUNT_LANE)};
        for (int w = 1; w < 2 * FRAME_WORDS; w++) begin
            hunt_words[hunt_word + w] = (w == FRAME_WORDS) ? {SYNC_WORD, 16'h0000} : 32'h0000_1234;
        end
        hunt_frame(hunt_word + 2 * FRAME_WORDS, crossing + 20, 1'b1);

        // The receiver takes the word one rx edge after the port register
        rx_fs_at = rx_edge_fs(HUNT_LANE, hunt_word + 1);
        core_before = core_edge_fs(core_index(rx_fs_at));
        core_after = core_before + core_fs;
        checks++;
        if (rx_fs_at - core_before < 2000 || core_after - rx_fs_at < 2000) begin
            fail("scan hunt: rx edge within 2 ps of a core edge");
            return;
        end
        fork
            begin
                #(real'((core_before + rx_fs_at) / 2) / 1.0e6 - $realtime);
                scan_en = 1'b1;
                #(real'((rx_fs_at + core_after) / 2) / 1.0e6 - $realtime);
                scan_en = 1'b0;
            end
        join_none

        // The write is applied in a gap after the lock loss and before the
        // release of c+2
        release_edge = segment_zero + 28 * crossing + delay;
        while (core_edges < release_edge) begin
            @(negedge core_clk);
        end
        apb_queue.push_back(make_op(1'b1, REG_RELEASE_DELAY, 32'(delay + HUNT_HOLD), 32'h1FF,
                                    EXPECT_OK, "RELEASE_DELAY write after the lock loss"));
        while (core_edges < release_edge + 56 + HUNT_HOLD + 48) begin
            @(negedge core_clk);
        end
        apb_queue.push_back(make_op(1'b0, REG_ERRORS, 32'h0080_0000, 32'h00FF_FF00, EXPECT_OK,
                                    "ERRORS after the crossing of the loaded word 0"));
        apb_idle_wait();
    endtask

    // ------------------------------------------------------------------------
    // Release delay from the arrival times of the eight links
    // ------------------------------------------------------------------------
    longint legal_low;
    longint legal_high;
    longint forced_delay;

    function automatic longint choose_delay(int mode);
        longint low;
        longint high;
        longint value;
        longint overwrite;

        low = 0;
        high = 1 << 30;
        overwrite = 1 << 30;
        for (int k = 0; k < LANES; k++) begin
            value = (arrival_fs[k] + longint'(extra_words[k]) * rx_fs + core_fs - 1) / core_fs + 6;
            if (value > low) begin
                low = value;
            end
            value = arrival_fs[k] / core_fs + 55;
            if (value < high) begin
                high = value;
            end
            value = (arrival_fs[k] + core_fs * 227 / 4 + core_fs - 1) / core_fs;
            if (value < overwrite) begin
                overwrite = value;
            end
        end
        if (low > high) begin
            $display("BENCH FAIL %s: no legal release delay, %0d to %0d", test_name, low, high);
            $finish;
        end
        legal_low = low;
        legal_high = high;
        case (mode)
            DELAY_MIN:    return low;
            DELAY_MAX:    return high;
            DELAY_MID:    return (low + high) / 2;
            DELAY_MID_UP: return ((low + high) / 2 + 3 > high) ? high : (low + high) / 2 + 3;

            // The earliest lane's word 0 is overwritten before it is popped
            DELAY_ABOVE:  return overwrite;
            DELAY_FORCED: return forced_delay;
            default:      return low + longint'(next_random() % 32'(high - low + 1));
        endcase
    endfunction

    // +release names a point of the legal range, or forces a value
    function automatic int release_mode(string text);
        case (text)
            "low":   return DELAY_MIN;
            "mid":   return DELAY_MID;
            "high":  return DELAY_MAX;
            "above": return DELAY_ABOVE;
            default: begin
                if ($sscanf(text, "%d", forced_delay) != 1) begin
                    $display("BENCH FAIL %s: +release=%s is not low, mid, high, above or a number",
                             test_name, text);
                    $finish;
                end
                return DELAY_FORCED;
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Deskew campaign line
    // ------------------------------------------------------------------------
    task automatic report_deskew(input int offsets [LANES], input string release_text);
        string text;

        text = "";
        for (int k = 0; k < LANES; k++) begin
            text = {text, $sformatf(" %0d", offsets[k])};
        end
        $display("DESKEW seed %0d offsets%s release %s delay %0d legal %0d %0d latency %0d %0d",
                 seed, text, (release_text == "") ? "low" : release_text, release_delay[0],
                 legal_low, legal_high, latency_min, latency_max);
        checks++;
        if (latency_min != OUTPUT_LAG || latency_max != OUTPUT_LAG) begin
            fail($sformatf("latency %0d to %0d cycles after the release, %0d expected", latency_min,
                           latency_max, OUTPUT_LAG));
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------
    initial begin
        string  prefix;
        string  case_name;
        string  release_text;
        int     delay_modes [2];
        int     offsets [LANES];
        int     lane_low;
        int     lane_high;
        longint first_slot;
        longint target;
        int     total;

        apb_trace = $test$plusargs("apb_trace");
        keep_going = $test$plusargs("keep_going");
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (random_state == 0) begin
            random_state = 1;
        end
        void'(next_random());

        // Clock periods and phases
        period_ns = 0.891;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_fs = longint'(period_ns * 1.0e6 / 4.0 + 0.5) * 4;
        rx_fs   = core_fs * 7 / 4;
        pclk_fs = longint'(PCLK_PS) * 1000;
        for (int k = 0; k < LANES; k++) begin
            rx_first_fs[k] = 1000 + longint'(next_random() % 32'(rx_fs));
            rx_edges[k] = 0;
            link_hold[k] = 1'b1;
            rx_run[k] = 1'b1;
        end
        pclk_phase_fs = longint'(next_random() % 32'(pclk_fs));

        // Case data. The deskew campaign runs the deskew_min case at any
        // seed and release delay, and scan_hunt runs it before its own part.
        case_name = (test_name == "deskew" || test_name == "scan_hunt") ? "deskew_min" : test_name;
        prefix = {"tests/cases/top_", case_name, "_"};
        $readmemh({prefix, "param.hex"}, param_mem);
        $readmemh({prefix, "stream.hex"}, stream_mem);
        $readmemh({prefix, "expect.hex"}, expect_mem);
        $readmemh({prefix, "event.hex"}, event_mem);
        $readmemh({prefix, "setup.hex"}, setup_mem);
        $readmemh({prefix, "vertex.hex"}, vertex_mem);
        if (param_mem[0] !== 32'(SAMPLES)) begin
            fail($sformatf("case data for SAMPLES %0d, design has %0d", param_mem[0], SAMPLES));
        end
        segments = int'(param_mem[1]);
        for (int i = 0; i < 4; i++) begin
            segment_count[i] = int'(param_mem[2 + i]);
        end
        expect_count = int'(param_mem[6]);
        event_count  = int'(param_mem[7]);
        setup_count  = int'(param_mem[8]);
        vertex_count = int'(param_mem[9]);
        offset_mode  = int'(param_mem[10]);
        figure       = int'(param_mem[13]);
        total = 0;
        for (int k = 0; k < LANES; k++) begin
            stream_base[k]   = longint'($signed(param_mem[14 + k]));
            stream_length[k] = int'(param_mem[22 + k]);
            extra_words[k]   = int'(param_mem[30 + k]);
            stream_offset[k] = total;
            total += stream_length[k];
        end
        earliest_lane = int'(param_mem[39]) - 1;

        // Idle inputs and every reset asserted
        core_rst_n = 1'b0;
        presetn    = 1'b0;
        vtx_valid  = 1'b0;
        vtx_bc0    = 1'b0;
        vtx_z      = '0;
        for (int k = 0; k < LANES; k++) begin
            stream_start[k] = 0;
        end
        repeat (12) begin
            @(negedge pclk);
        end
        core_rst_n = 1'b1;
        presetn = 1'b1;
        for (int k = 0; k < LANES; k++) begin
            rx_run[k] = 1'b0;
        end
        repeat (6) begin
            @(negedge pclk);
        end

        // Link arrival times
        for (int k = 0; k < LANES; k++) begin
            offsets[k] = (offset_mode == 0) ? int'(next_random() % 25) : int'(next_random() % 9);
        end
        if (offset_mode == 0) begin
            lane_low = int'(next_random() % LANES);

            // A case may name the earliest lane. Every other lane is then at
            // least one word later, so that lane alone sets the high end of
            // the legal range.
            if (earliest_lane >= 0) begin
                lane_low = earliest_lane;
                for (int k = 0; k < LANES; k++) begin
                    offsets[k] = 1 + int'(next_random() % 24);
                end
            end
            lane_high = (lane_low + 1 + int'(next_random() % (LANES - 1))) % LANES;
            offsets[lane_low] = 0;
            offsets[lane_high] = 24;
        end

        // Setup accesses before crossing 0 is placed; the release delay
        // needs the arrival times, which depend only on phases and offsets
        first_slot = 0;
        for (int k = 0; k < LANES; k++) begin
            if (stream_base[k] < first_slot) begin
                first_slot = stream_base[k];
            end
        end
        for (int i = 0; i < vertex_count; i++) begin
            if (longint'($signed(vertex_mem[i][47:32])) < first_slot) begin
                first_slot = longint'($signed(vertex_mem[i][47:32]));
            end
        end
        for (int i = 0; i < event_count; i++) begin
            if (longint'($signed(event_mem[i][127:112])) < first_slot) begin
                first_slot = longint'($signed(event_mem[i][127:112]));
            end
        end
        crossing_zero = 0;
        for (int k = 0; k < LANES; k++) begin
            arrival_fs[k] = LINK_BASE * core_fs + longint'(offsets[k]) * rx_fs
                            + longint'(next_random() % 32'(rx_fs));
        end
        delay_modes[0] = int'(param_mem[11]);
        delay_modes[1] = int'(param_mem[12]);
        release_text = "";
        if ($value$plusargs("release=%s", release_text)) begin
            delay_modes[0] = release_mode(release_text);
            delay_modes[1] = delay_modes[0];
        end
        release_delay[0] = choose_delay(delay_modes[0]);
        release_delay[1] = choose_delay(delay_modes[1]);
        $display("offsets %p, release delays %0d and %0d", offsets, release_delay[0],
                 release_delay[1]);

        // Legal range
        for (int i = 0; i < 2; i++) begin
            checks++;
            if (release_delay[i] < legal_low || release_delay[i] > legal_high) begin
                fail($sformatf("release delay %0d outside the legal range %0d to %0d",
                               release_delay[i], legal_low, legal_high));
            end
        end

        for (int i = 0; i < setup_count; i++) begin
            run_event(setup_mem[i], 1'b1);
        end
        apb_idle_wait();

        // Crossing 0, and each link clock restarted so that word 0 of
        // crossing 0 arrives at its chosen time
        crossing_zero = core_edges + 28 * (2 - first_slot) + 160;
        for (int k = 0; k < LANES; k++) begin
            rx_first_fs[k] = core_edge_fs(crossing_zero) + arrival_fs[k]
                             + (16 * stream_base[k] - LINK_LEAD) * rx_fs;
            stream_start[k] = LINK_LEAD + 1;
            link_hold[k] = 1'b0;
            rx_run[k] = 1'b1;
        end
        running = 1'b1;

        // Timeline
        for (int i = 0; i < event_count; i++) begin
            target = slot_edge(longint'($signed(event_mem[i][127:112])),
                               longint'(event_mem[i][111:104]));
            while (core_edges < target) begin
                @(negedge core_clk);
            end
            if (int'(event_mem[i][103:96]) == EV_END) begin
                break;
            end
            run_event(event_mem[i], 1'b0);
        end
        apb_idle_wait();
        end_segment();

        // The streams and the candidate checks end first; a lane keeps its
        // lock while rx_valid is low
        if (test_name == "deskew_min") begin
            running = 1'b0;
            lock_loss_check();
        end

        if (test_name == "scan_hunt") begin
            running = 1'b0;
            scan_hunt_check();
        end

        if (test_name == "deskew") begin
            report_deskew(offsets, release_text);
        end
        if (figure != 0) begin
            $display("FIGURE crossing_cycles %0d", spacing_max);
            checks++;
            if (spacing_min != 28 || spacing_max != 28) begin
                fail($sformatf("crossing spacing %0d to %0d cycles", spacing_min, spacing_max));
            end
        end
        if (checks == 0 || crossings_checked == 0) begin
            fail("no check ran");
        end
        $display("%0d checks passed, %0d crossings compared", checks, crossings_checked);
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #400000;
        fail("watchdog");
    end

endmodule
