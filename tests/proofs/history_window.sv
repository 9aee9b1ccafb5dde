// ----------------------------------------------------------------------------
// history_window.sv : lane unpack and history, window read where valid
// ----------------------------------------------------------------------------
module history_window
    import ctt_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    // Aligner and buffer side, as at the unpack ports
    input  logic                  start,
    input  logic [11:0]           crossing,
    input  logic                  read,
    input  logic                  flush,
    input  logic [3:0]            tower,
    input  logic                  link_locked,
    input  logic                  empty,
    input  logic [32:0]           read_word,
    input  logic                  lap_mismatch,
    input  logic                  head_present,
    input  logic                  head_overwritten,
    input  logic                  head_valid,
    input  logic [11:0]           head_crossing,
    output logic                  pop,
    output logic                  aligned,
    output logic                  fill_error,
    output logic                  frame_error,
    output logic                  crc_error,

    // Fit side
    input  logic [4:0]            crystal,
    output logic                  window_valid,
    output logic [16*SAMPLES-1:0] window_read,

    input  logic                  scan_en
);

    logic                   history_shift;
    logic                   history_good;
    logic [16*CRYSTALS-1:0] history_samples;
    logic [16*SAMPLES-1:0]  window;

    lane_unpack u_unpack (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .crossing         (crossing),
        .read             (read),
        .flush            (flush),
        .tower            (tower),
        .link_locked      (link_locked),
        .empty            (empty),
        .read_word        (read_word),
        .lap_mismatch     (lap_mismatch),
        .head_present     (head_present),
        .head_overwritten (head_overwritten),
        .head_valid       (head_valid),
        .head_crossing    (head_crossing),
        .pop              (pop),
        .history_shift    (history_shift),
        .history_good     (history_good),
        .history_samples  (history_samples),
        .aligned          (aligned),
        .fill_error       (fill_error),
        .frame_error      (frame_error),
        .crc_error        (crc_error),
        .scan_en          (scan_en)
    );

    lane_history u_history (
        .clk          (clk),
        .rst_n        (rst_n),
        .shift        (history_shift),
        .in_good      (history_good),
        .in_samples   (history_samples),
        .crystal      (crystal),
        .window       (window),
        .window_valid (window_valid),
        .scan_en      (scan_en)
    );

    // Compared only where valid, because the fit flags every other window
    assign window_read = window_valid ? window : '0;

endmodule
