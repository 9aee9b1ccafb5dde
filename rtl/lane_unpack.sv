// ----------------------------------------------------------------------------
// lane_unpack.sv : alignment, paced reads and frame staging
// ----------------------------------------------------------------------------
module lane_unpack
    import ctt_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    // Aligner, from the port registers
    input  logic                 start,
    input  logic [11:0]          crossing,
    input  logic                 read,
    input  logic                 flush,
    input  logic [3:0]           tower,

    // Link status, synchronized
    input  logic                 link_locked,

    // Buffer read side
    input  logic                 empty,
    input  logic [32:0]          read_word,
    input  logic                 lap_mismatch,
    input  logic                 head_present,
    input  logic                 head_overwritten,
    input  logic                 head_valid,
    input  logic [11:0]          head_crossing,
    output logic                 pop,

    // History write
    output logic                 history_shift,
    output logic                 history_good,
    output logic [16*CRYSTALS-1:0] history_samples,

    // Status
    output logic                 aligned,
    output logic                 fill_error,
    output logic                 frame_error,
    output logic                 crc_error,

    input  logic                 scan_en
);

    localparam int STAGED_WORDS      = 12;
    localparam int FIRST_SAMPLE_WORD = 3;
    localparam int LAST_WORD         = FRAME_WORDS - 1;

    // ------------------------------------------------------------------------
    // Next crossings due, for discarding while out
    // ------------------------------------------------------------------------
    logic [11:0] due1_q;
    logic [11:0] due2_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            due1_q <= 12'd0;
            due2_q <= 12'd1;
        end else begin
            due1_q <= (crossing == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : crossing + 12'd1;
            due2_q <= (crossing == 12'(ORBIT_CROSSINGS - 2)) ? 12'd0 : (crossing == 12'(ORBIT_CROSSINGS - 1)) ? 12'd1 : crossing + 12'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Alignment and pops
    // ------------------------------------------------------------------------
    logic align_match;
    logic aligned_now;
    logic read_now;
    logic underflow;
    logic overwrite;
    logic fill_now;
    logic head_due;
    logic discard;
    logic pop_read;

    assign align_match = link_locked & head_valid & (head_crossing == crossing);
    assign aligned_now = ~flush & link_locked & (start ? align_match : aligned);
    assign read_now    = read & aligned_now;
    assign underflow   = read_now & empty;
    assign pop_read    = read_now & ~empty;
    // No discard in the decision cycle, because the due crossings are one cycle late
    assign head_due = head_valid & ((head_crossing == due1_q) | (head_crossing == due2_q));
    assign discard  = ~aligned_now & ~start & head_present & ~head_due;
    assign pop      = rst_n & (pop_read | discard);

    // Overwritten entries, on an aligned read or an out-of-alignment discard
    assign overwrite   = (pop_read & lap_mismatch) | (discard & head_overwritten);
    assign fill_now    = underflow | overwrite;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned <= 1'b0;
        end else begin
            aligned <= aligned_now & ~fill_now;
        end
    end

    // ------------------------------------------------------------------------
    // Popped word capture
    // ------------------------------------------------------------------------
    logic [3:0]  word_count_q;
    logic        word_valid_q;
    logic [3:0]  word_index_q;
    logic [32:0] word_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_count_q <= 4'd0;
        end else if (start) begin
            word_count_q <= pop_read ? 4'd1 : 4'd0;
        end else if (pop_read) begin
            word_count_q <= word_count_q + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
        end else begin
            word_valid_q <= pop_read;
        end
    end

    always_ff @(posedge clk) begin
        if (pop_read) begin
            word_index_q <= start ? 4'd0 : word_count_q;
            word_q       <= read_word;
        end
    end

    // ------------------------------------------------------------------------
    // Frame checks
    // ------------------------------------------------------------------------
    logic header_bad;
    logic started_q;
    logic good_q;
    logic good_next;

    assign header_bad = word_valid_q & (word_index_q == 4'd0) & ((word_q[31:16] != SYNC_WORD) | (word_q[15:4] != crossing) | (word_q[3:0] != tower));

    always_comb begin
        good_next = good_q;
        if (start) begin
            good_next = aligned_now;
        end else if (!aligned_now || header_bad) begin
            good_next = 1'b0;
        end
        if (fill_now) begin
            good_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started_q <= 1'b0;
            good_q    <= 1'b0;
        end else begin
            started_q <= start ? aligned_now : started_q;
            good_q    <= good_next;
        end
    end

    // ------------------------------------------------------------------------
    // Sample staging, one clock gate per word
    // ------------------------------------------------------------------------
    for (genvar w = 0; w < STAGED_WORDS; w++) begin : g_stage
        logic        stage_enable;
        logic        stage_clk;
        logic [31:0] stage_q;

        assign stage_enable = word_valid_q & (word_index_q == 4'(w + FIRST_SAMPLE_WORD));

        ctt_clock_gate u_stage_gate (
            .clk       (clk),
            .enable    (stage_enable),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            stage_q <= word_q[31:0];
        end

        assign history_samples[32*w +: 32] = {stage_q[15:0], stage_q[31:16]};
    end

    // Sample 24 is taken straight from the capture of the last word
    assign history_samples[16*CRYSTALS-1 -: 16] = word_q[31:16];

    // ------------------------------------------------------------------------
    // History shift at the 28th edge after the start
    // ------------------------------------------------------------------------
    logic [4:0] phase_q;
    logic       last_word_ok;
    logic       last_word_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= 5'd0;
        end else if (start) begin
            phase_q <= 5'd1;
        end else if (phase_q == 5'(CROSSING_CYCLES - 1)) begin
            phase_q <= 5'd0;
        end else if (phase_q != 5'd0) begin
            phase_q <= phase_q + 5'd1;
        end
    end

    assign history_shift  = (phase_q == 5'(CROSSING_CYCLES - 1));
    assign last_word_seen = word_valid_q & (word_index_q == 4'(LAST_WORD));
    assign last_word_ok   = last_word_seen & word_q[32];
    assign history_good   = good_q & last_word_ok;

    // ------------------------------------------------------------------------
    // Status registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_error  <= 1'b0;
            frame_error <= 1'b0;
            crc_error   <= 1'b0;
        end else begin
            fill_error  <= fill_now;
            frame_error <= history_shift & started_q & ~history_good;
            crc_error   <= history_shift & last_word_seen & ~word_q[32];
        end
    end

endmodule
