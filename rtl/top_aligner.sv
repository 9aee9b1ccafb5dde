// ----------------------------------------------------------------------------
// top_aligner.sv : crossing counter, vertex ring and lane release
// ----------------------------------------------------------------------------
module top_aligner (
    input  logic        clk,
    input  logic        rst_n,

    // Vertex port
    input  logic        vtx_valid,
    input  logic        vtx_bc0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  vtx_z,
    /* verilator lint_on UNUSEDSIGNAL */

    // Configuration
    input  logic [8:0]  release_delay,
    input  logic        delay_apply,
    input  logic        flush_request,

    // Lane control, one register copy a lane
    output logic [7:0]  aln_start,
    output logic [95:0] aln_crossing,
    output logic [7:0]  aln_read,
    output logic [7:0]  aln_flush,

    // Lane status
    input  logic [7:0]  aln_locked,
    input  logic [7:0]  aln_aligned,
    input  logic [7:0]  aln_fill_error,
    input  logic [7:0]  sts_frame_error,

    // Release to the datapath and the calibration feed
    output logic        rel_pulse,
    output logic [11:0] rel_crossing,
    output logic        rel_vertex_valid,
    output logic [3:0]  rel_vertex_bin,
    output logic        gap,

    // Status to the registers
    output logic        counter_aligned,
    output logic [11:0] crossing_number,
    output logic [7:0]  lane_aligned,
    output logic [7:0]  lane_locked,
    output logic [7:0]  lane_fill_error,
    output logic [7:0]  lane_frame_error,
    output logic        bc0_mismatch,
    output logic        vertex_missing
);

    localparam int PHASE_LAST  = ctt_pkg::CROSSING_CYCLES - 1;
    localparam int NUMBER_LAST = ctt_pkg::ORBIT_CROSSINGS - 1;

    // Read strobes at release phases 0,1,3,5,7,8,10,12,14,15,17,19,21,22,24,26
    localparam logic [31:0] READ_PATTERN = 32'b0000_0101_0110_1010_1101_0101_1010_1011;

    // ------------------------------------------------------------------------
    // Vertex input registers
    // ------------------------------------------------------------------------
    logic       vtx_valid_q;
    logic       vtx_bc0_q;
    logic [3:0] vtx_bin_q;
    logic       vertex_valid_d;
    logic [3:0] vertex_bin_d;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vtx_valid_q    <= 1'b0;
            vtx_bc0_q      <= 1'b0;
            vertex_valid_d <= 1'b0;
        end else begin
            vtx_valid_q    <= vtx_valid;
            vtx_bc0_q      <= vtx_bc0;
            vertex_valid_d <= vtx_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        vtx_bin_q    <= vtx_z[9:6];
        vertex_bin_d <= vtx_bin_q;
    end

    // ------------------------------------------------------------------------
    // Crossing counter
    // ------------------------------------------------------------------------
    // The counter trails the vertex register by one cycle: after edge E it
    // holds the position of edge E-1, which is the edge whose vertex word sits
    // in the second vertex register.
    logic        aligned;
    logic [4:0]  phase;
    logic [11:0] number;
    logic [4:0]  slot;
    logic        bc0_seen;
    logic        orbit_end;
    logic [4:0]  phase_next;
    logic [11:0] number_next;
    logic [4:0]  slot_next;

    assign bc0_seen  = vtx_valid_q & vtx_bc0_q;
    assign orbit_end = (phase == 5'(PHASE_LAST)) & (number == 12'(NUMBER_LAST));

    always_comb begin
        phase_next  = phase + 5'd1;
        number_next = number;
        slot_next   = slot;
        if (!aligned) begin
            phase_next  = '0;
            number_next = '0;
            slot_next   = '0;
        end else if (phase == 5'(PHASE_LAST)) begin
            phase_next  = '0;
            number_next = (number == 12'(NUMBER_LAST)) ? 12'd0 : number + 12'd1;
            slot_next   = slot + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            phase   <= '0;
            number  <= '0;
            slot    <= '0;
        end else if (aligned || bc0_seen) begin
            aligned <= 1'b1;
            phase   <= phase_next;
            number  <= number_next;
            slot    <= slot_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bc0_mismatch <= 1'b0;
        end else begin
            bc0_mismatch <= aligned & bc0_seen & ~orbit_end;
        end
    end

    // ------------------------------------------------------------------------
    // Vertex ring, 32 crossings
    // ------------------------------------------------------------------------
    // The ring is indexed by a crossing count that does not wrap with the
    // orbit, because 3564 is not a multiple of 32.
    logic [31:0] ring_valid;
    logic [3:0]  ring_bin [32];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_valid <= '0;
        end else if (aligned && (phase == 5'd0 || vertex_valid_d)) begin
            ring_valid[slot] <= vertex_valid_d;
        end
    end

    always_ff @(posedge clk) begin
        if (aligned && (phase == 5'd0 || vertex_valid_d)) begin
            ring_bin[slot] <= vertex_bin_d;
        end
    end

    // ------------------------------------------------------------------------
    // Release counter
    // ------------------------------------------------------------------------
    // After edge E the release counter holds position(E+2) - D. On alignment
    // it starts from the crossing counter and holds for D-3 cycles, so no
    // crossing before V is released. A new delay moves it by the change in D
    // instead of restarting it: a longer delay holds it for the difference, so
    // released crossings are never released again and none is skipped, and a
    // shorter one sets it to position(E-2) - (D-4), skipping what lies behind.
    logic               align_restart;
    logic               delay_restart;
    logic               restart;
    logic               apply_q;
    logic [8:0]         restart_delay;
    logic [8:0]         delay_used;
    logic [4:0]         lag_crossings;
    logic [4:0]         lag_phase;
    logic signed [10:0] lag;
    logic [8:0]         hold;
    logic               running;
    logic [4:0]         release_phase;
    logic [11:0]        release_number;
    logic [4:0]         release_slot;
    logic [4:0]         release_age;
    logic               release_open;
    logic               release_now;
    logic               read_now;

    assign align_restart = ~aligned & bc0_seen;
    assign delay_restart = aligned & apply_q;
    assign restart       = align_restart | delay_restart;
    assign running       = aligned & (hold == 9'd0);
    assign read_now      = running & READ_PATTERN[release_phase] & (release_open | release_now);

    // A shorter delay can bring a crossing start closer than 28 cycles to the
    // last release, and that crossing is not released
    assign release_now = running & (release_phase == 5'd0) & (release_age >= 5'(PHASE_LAST));

    // The restart waits one cycle so that restart_delay holds the new value
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            apply_q <= 1'b0;
        end else begin
            apply_q <= delay_apply;
        end
    end

    always_ff @(posedge clk) begin
        restart_delay <= release_delay - 9'd3;
        lag_crossings <= 5'((release_delay - 9'd4) / 9'd28);
        lag_phase     <= 5'((release_delay - 9'd4) % 9'd28);
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            delay_used <= restart_delay;
        end
    end

    // Cycles still to hold after a delay change, hold + D_new - D_old
    assign lag = $signed({2'b00, hold}) + $signed({2'b00, restart_delay}) - $signed({2'b00, delay_used});

    // Crossing counter less D-4, for a shorter delay
    logic        jump_borrow;
    logic [4:0]  jump_crossings;
    logic [4:0]  jump_phase;
    logic [11:0] jump_number;
    logic [4:0]  jump_slot;

    assign jump_borrow    = (phase < lag_phase);
    assign jump_crossings = lag_crossings + 5'(jump_borrow);
    assign jump_phase     = jump_borrow ? phase + 5'(ctt_pkg::CROSSING_CYCLES) - lag_phase : phase - lag_phase;
    assign jump_number    = (number < 12'(jump_crossings)) ? number + 12'(ctt_pkg::ORBIT_CROSSINGS) - 12'(jump_crossings) : number - 12'(jump_crossings);
    assign jump_slot      = slot - jump_crossings;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold           <= '0;
            release_phase  <= '0;
            release_number <= '0;
            release_slot   <= '0;
        end else if (align_restart) begin
            hold           <= restart_delay;
            release_phase  <= phase_next;
            release_number <= number_next;
            release_slot   <= slot_next;
        end else if (delay_restart && lag > 11'sd0) begin
            hold           <= 9'(lag - 11'sd1);
        end else if (delay_restart) begin
            hold           <= '0;
            release_phase  <= jump_phase;
            release_number <= jump_number;
            release_slot   <= jump_slot;
        end else if (hold != 9'd0) begin
            hold <= hold - 9'd1;
        end else if (release_phase == 5'(PHASE_LAST)) begin
            release_phase  <= '0;
            release_number <= (release_number == 12'(NUMBER_LAST)) ? 12'd0 : release_number + 12'd1;
            release_slot   <= release_slot + 5'd1;
        end else begin
            release_phase <= release_phase + 5'd1;
        end
    end

    // Cycles since the last release, held at 31
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_age <= '1;
        end else if (release_now) begin
            release_age <= '0;
        end else if (release_age != '1) begin
            release_age <= release_age + 5'd1;
        end
    end

    // Crossing under release, so that a restart drops its remaining strobes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_open <= 1'b0;
        end else if (restart) begin
            release_open <= 1'b0;
        end else if (release_now) begin
            release_open <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Lane control registers
    // ------------------------------------------------------------------------
    logic flush_now;

    assign flush_now = apply_q | flush_request;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aln_start <= '0;
            aln_read  <= '0;
            aln_flush <= '0;
        end else begin
            aln_start <= {8{release_now}};
            aln_read  <= {8{read_now}};
            aln_flush <= {8{flush_now}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aln_crossing <= {8{12'(NUMBER_LAST)}};
        end else if (release_now) begin
            aln_crossing <= {8{release_number}};
        end
    end

    // ------------------------------------------------------------------------
    // Release to the datapath
    // ------------------------------------------------------------------------
    logic release_vertex;

    assign release_vertex = ring_valid[release_slot];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rel_pulse        <= 1'b0;
            rel_crossing     <= 12'(NUMBER_LAST);
            rel_vertex_valid <= 1'b0;
            rel_vertex_bin   <= '0;
            vertex_missing   <= 1'b0;
        end else begin
            rel_pulse      <= release_now;
            vertex_missing <= release_now & ~release_vertex;
            if (release_now) begin
                rel_crossing     <= release_number;
                rel_vertex_valid <= release_vertex;
                rel_vertex_bin   <= release_vertex ? ring_bin[release_slot] : 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Idle gap of the calibration SRAMs
    // ------------------------------------------------------------------------
    // gap is high in the cycles that end at edges R+50..R+52, so a register
    // loaded there drives the SRAM pins at edges R+51..R+53. Releases are at
    // least 28 cycles apart, so the two latest releases cover every gap.
    logic [5:0] age_last;
    logic [5:0] age_previous;
    logic       gap_last;
    logic       gap_previous;

    assign gap_last     = (age_last >= 6'd48) & (age_last <= 6'd50);
    assign gap_previous = (age_previous >= 6'd48) & (age_previous <= 6'd50);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            age_last     <= '1;
            age_previous <= '1;
        end else if (rel_pulse) begin
            age_last     <= '0;
            age_previous <= (age_last == 6'd63) ? age_last : age_last + 6'd1;
        end else begin
            age_last     <= (age_last == 6'd63) ? age_last : age_last + 6'd1;
            age_previous <= (age_previous == 6'd63) ? age_previous : age_previous + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gap <= 1'b1;
        end else begin
            gap <= ~aligned | gap_last | gap_previous;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_aligned     <= '0;
            lane_locked      <= '0;
            lane_fill_error  <= '0;
            lane_frame_error <= '0;
        end else begin
            lane_aligned     <= aln_aligned;
            lane_locked      <= aln_locked;
            lane_fill_error  <= aln_fill_error;
            lane_frame_error <= sts_frame_error;
        end
    end

    assign counter_aligned = aligned;
    assign crossing_number = number;

endmodule
