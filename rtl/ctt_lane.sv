// ----------------------------------------------------------------------------
// ctt_lane.sv : link lane, buffer, history and fit
// ----------------------------------------------------------------------------
module ctt_lane
    import ctt_pkg::*;
(
    input  logic             rx_clk,
    input  logic             rx_rst_n,
    input  logic [31:0]      rx_data,
    input  logic             rx_valid,
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             aln_start,
    input  logic [11:0]      aln_crossing,
    input  logic             aln_read,
    input  logic             aln_flush,
    output logic             aln_head_valid,
    output logic [11:0]      aln_head_crossing,
    output logic             aln_locked,
    output logic             aln_aligned,
    output logic             aln_fill_error,
    input  logic             cal_valid,
    input  logic [4:0]       cal_crystal,
    input  logic [CAL_W-1:0] cal_row,
    input  logic [3:0]       cfg_tower,
    output logic             fit_valid,
    output logic [4:0]       fit_crystal,
    output logic [15:0]      fit_energy,
    output logic [15:0]      fit_time,
    output logic [3:0]       fit_flags,
    output logic             sts_frame_error,
    output logic             sts_crc_error,
    input  logic             scan_mode,
    input  logic             scan_en,
    input  logic [3:0]       scan_in,
    output logic [3:0]       scan_out
);

    // ========================================================================
    // Link clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    logic rx_clock;
    logic rx_reset_n;

    ctt_clock_mux u_rx_clk_mux (
        .clk_a   (rx_clk),
        .clk_b   (core_clk),
        .select  (scan_mode),
        .clk_out (rx_clock)
    );

    ctt_reset_sync u_rx_reset_sync (
        .clk       (rx_clock),
        .rst_n_in  (rx_rst_n),
        .rst_n_out (rx_reset_n)
    );

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    logic [31:0] rx_data_q;
    logic        rx_valid_q;

    always_ff @(posedge rx_clock) begin
        rx_data_q <= rx_data;
    end

    always_ff @(posedge rx_clock) begin
        if (!rx_reset_n) begin
            rx_valid_q <= 1'b0;
        end else begin
            rx_valid_q <= rx_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Core reset seen by the link side
    // ------------------------------------------------------------------------
    logic core_rst_q;
    logic core_rst_rx;

    ctt_sync #(
        .WIDTH (1)
    ) u_core_reset_to_rx (
        .clk      (rx_clock),
        .data_in  (core_rst_q),
        .data_out (core_rst_rx)
    );

    // ------------------------------------------------------------------------
    // Frame lock
    // ------------------------------------------------------------------------
    logic        write_enable;
    logic [33:0] write_data;
    logic        rx_locked;
    logic        rx_up_q;

    lane_rx u_rx (
        .clk           (rx_clock),
        .rst_n         (rx_reset_n),
        .core_in_reset (~core_rst_rx),
        .word          (rx_data_q),
        .word_valid    (rx_valid_q),
        .write_enable  (write_enable),
        .write_data    (write_data),
        .locked        (rx_locked)
    );

    // Changes on the same edge as the write pointer clear
    always_ff @(posedge rx_clock) begin
        rx_up_q <= rx_reset_n;
    end

    // ========================================================================
    // Core clock domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    logic             aln_start_q;
    logic [11:0]      aln_crossing_q;
    logic             aln_read_q;
    logic             aln_flush_q;
    logic             cal_valid_q;
    logic [4:0]       cal_crystal_q;
    logic [CAL_W-1:0] cal_row_q;
    logic [3:0]       cfg_tower_q;

    always_ff @(posedge core_clk) begin
        core_rst_q <= core_rst_n;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_q) begin
            aln_start_q    <= 1'b0;
            aln_crossing_q <= 12'(ORBIT_CROSSINGS - 1);
            aln_read_q     <= 1'b0;
            aln_flush_q    <= 1'b0;
            cal_valid_q    <= 1'b0;
        end else begin
            aln_start_q    <= aln_start;
            aln_crossing_q <= aln_crossing;
            aln_read_q     <= aln_read;
            aln_flush_q    <= aln_flush;
            cal_valid_q    <= cal_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        cal_crystal_q <= cal_crystal;
        cal_row_q     <= cal_row;
        cfg_tower_q   <= cfg_tower;
    end

    // ------------------------------------------------------------------------
    // Link status into the core clock
    // ------------------------------------------------------------------------
    logic link_locked_sync;
    logic link_up_sync;
    logic link_locked;

    ctt_sync #(
        .WIDTH (2)
    ) u_rx_status_sync (
        .clk      (core_clk),
        .data_in  ({rx_locked, rx_up_q}),
        .data_out ({link_locked_sync, link_up_sync})
    );

    assign link_locked = link_locked_sync & link_up_sync;

    // ------------------------------------------------------------------------
    // Elastic buffer
    // ------------------------------------------------------------------------
    logic               buffer_empty;
    logic [32:0]        read_word;
    logic               lap_mismatch;
    logic               head_present;
    logic               head_overwritten;
    logic               pop;

    lane_ebuf u_ebuf (
        .write_clk        (rx_clock),
        .write_rst_n      (rx_reset_n),
        .write_flush      (~core_rst_rx),
        .write_enable     (write_enable),
        .write_data       (write_data),
        .read_clk         (core_clk),
        .read_clear       (~core_rst_q | ~link_up_sync),
        .pop              (pop),
        .empty            (buffer_empty),
        .read_word        (read_word),
        .lap_mismatch     (lap_mismatch),
        .head_present     (head_present),
        .head_overwritten (head_overwritten),
        .head_valid       (aln_head_valid),
        .head_crossing    (aln_head_crossing),
        .scan_en          (scan_en)
    );

    // ------------------------------------------------------------------------
    // Alignment and frame staging
    // ------------------------------------------------------------------------
    logic                   history_shift;
    logic                   history_good;
    logic [16*CRYSTALS-1:0] history_samples;

    lane_unpack u_unpack (
        .clk              (core_clk),
        .rst_n            (core_rst_q),
        .start            (aln_start_q),
        .crossing         (aln_crossing_q),
        .read             (aln_read_q),
        .flush            (aln_flush_q),
        .tower            (cfg_tower_q),
        .link_locked      (link_locked),
        .empty            (buffer_empty),
        .read_word        (read_word),
        .lap_mismatch     (lap_mismatch),
        .head_present     (head_present),
        .head_overwritten (head_overwritten),
        .head_valid       (aln_head_valid),
        .head_crossing    (aln_head_crossing),
        .pop              (pop),
        .history_shift    (history_shift),
        .history_good     (history_good),
        .history_samples  (history_samples),
        .aligned          (aln_aligned),
        .fill_error       (aln_fill_error),
        .frame_error      (sts_frame_error),
        .crc_error        (sts_crc_error),
        .scan_en          (scan_en)
    );

    always_ff @(posedge core_clk) begin
        if (!core_rst_q) begin
            aln_locked <= 1'b0;
        end else begin
            aln_locked <= link_locked;
        end
    end

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------
    logic [16*SAMPLES-1:0] window;
    logic                  window_valid;

    lane_history u_history (
        .clk          (core_clk),
        .rst_n        (core_rst_q),
        .shift        (history_shift),
        .in_good      (history_good),
        .in_samples   (history_samples),
        .crystal      (cal_crystal_q),
        .window       (window),
        .window_valid (window_valid),
        .scan_en      (scan_en)
    );

    // ------------------------------------------------------------------------
    // Fit
    // ------------------------------------------------------------------------
    lane_fit u_fit (
        .clk             (core_clk),
        .rst_n           (core_rst_q),
        .in_valid        (cal_valid_q),
        .in_crystal      (cal_crystal_q),
        .in_row          (cal_row_q),
        .in_window       (window),
        .in_window_valid (window_valid),
        .fit_valid       (fit_valid),
        .fit_crystal     (fit_crystal),
        .fit_energy      (fit_energy),
        .fit_time        (fit_time),
        .fit_flags       (fit_flags)
    );

    // Chains are stitched in the layout flow
    assign scan_out = 4'd0;

endmodule
