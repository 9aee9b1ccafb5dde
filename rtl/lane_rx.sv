// ----------------------------------------------------------------------------
// lane_rx.sv : link frame lock, CRC and buffer write
// ----------------------------------------------------------------------------
module lane_rx
    import ctt_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_in_reset,
    input  logic [31:0] word,
    input  logic        word_valid,
    output logic        write_enable,
    output logic [33:0] write_data,
    output logic        locked
);

    typedef enum logic [1:0] {
        HUNT     = 2'd0,
        CONFIRM1 = 2'd1,
        CONFIRM2 = 2'd2,
        LOCKED   = 2'd3
    } lock_state_t;

    lock_state_t state_q;
    lock_state_t state_next;
    logic [3:0]  position_q;
    logic [3:0]  position_next;
    logic        missed_q;
    logic        missed_next;
    logic        armed_q;
    logic        armed_next;
    logic        locked_q;
    logic [15:0] crc_q;

    // ------------------------------------------------------------------------
    // CRC-16/CCITT-FALSE, one halfword, MSB first
    // ------------------------------------------------------------------------
    function automatic logic [15:0] crc_halfword(input logic [15:0] crc_in, input logic [15:0] data);
        logic [15:0] crc;
        logic        feedback;
        crc = crc_in;
        for (int i = 15; i >= 0; i--) begin
            feedback = crc[15] ^ data[i];
            crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    logic        frame_start;
    logic        frame_end;
    logic        has_sync;
    logic [15:0] crc_base;
    logic [15:0] crc_upper;
    logic [15:0] crc_word;
    logic        crc_ok;

    assign frame_start = (position_q == 4'd0);
    assign frame_end   = (position_q == 4'd15);
    assign has_sync    = (word[31:16] == SYNC_WORD);
    assign crc_base    = frame_start ? 16'hFFFF : crc_q;
    assign crc_upper   = crc_halfword(crc_base, word[31:16]);
    assign crc_word    = crc_halfword(crc_upper, word[15:0]);
    assign crc_ok      = frame_end & (crc_upper == word[15:0]);

    always_ff @(posedge clk) begin
        if (word_valid) begin
            crc_q <= crc_word;
        end
    end

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------
    logic lock_write;

    always_comb begin
        state_next    = state_q;
        position_next = position_q;
        missed_next   = missed_q;
        lock_write    = 1'b0;
        if (word_valid) begin
            position_next = position_q + 4'd1;
            case (state_q)
                HUNT: begin
                    position_next = 4'd0;
                    if (has_sync) begin
                        state_next    = CONFIRM1;
                        position_next = 4'd1;
                    end
                end
                CONFIRM1: begin
                    if (frame_start) begin
                        state_next = has_sync ? CONFIRM2 : HUNT;
                    end
                end
                CONFIRM2: begin
                    if (frame_start) begin
                        state_next  = has_sync ? LOCKED : HUNT;
                        missed_next = 1'b0;
                        lock_write  = has_sync;
                    end
                end
                default: begin
                    lock_write = 1'b1;
                    if (frame_start) begin
                        missed_next = ~has_sync;
                        if (!has_sync && missed_q) begin
                            state_next = HUNT;
                            lock_write = 1'b0;
                        end
                    end
                end
            endcase
            if (state_next == HUNT) begin
                position_next = 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Whole frames only, restarting after a core reset
    // ------------------------------------------------------------------------
    always_comb begin
        armed_next   = armed_q;
        write_enable = 1'b0;
        if (lock_write) begin
            if (frame_start) begin
                write_enable = ~core_in_reset;
                armed_next   = ~core_in_reset;
            end else begin
                write_enable = armed_q & ~core_in_reset;
            end
        end
        if (core_in_reset || state_next != LOCKED) begin
            armed_next = 1'b0;
        end
    end

    assign write_data = {crc_ok, frame_start, word};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q    <= HUNT;
            position_q <= 4'd0;
            missed_q   <= 1'b0;
            armed_q    <= 1'b0;
        end else begin
            state_q    <= state_next;
            position_q <= position_next;
            missed_q   <= missed_next;
            armed_q    <= armed_next;
        end
    end

    // The lock status crosses into core_clk, so it leaves from a register of
    // its own: a decode of the state could glitch at the synchronizer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked_q <= 1'b0;
        end else begin
            locked_q <= (state_next == LOCKED);
        end
    end

    assign locked = locked_q;

endmodule
