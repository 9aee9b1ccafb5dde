// ----------------------------------------------------------------------------
// calfeed_window.sv : core registers with both SRAM windows
// ----------------------------------------------------------------------------
module calfeed_window
    import ctt_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,

    // Handshake from the pclk side
    input  logic                req,
    input  logic [15:2]         held_addr,
    input  logic [31:0]         held_wdata,
    input  logic                held_write,
    output logic                ack,
    output logic [31:0]         reply_rdata,
    output logic                reply_error,

    // Configuration and status
    output logic                cal_active,
    output logic [8:0]          release_delay,
    output logic                delay_apply,
    output logic                flush_request,
    output logic [15:0]         cfg_seed_threshold,
    output logic [11:0]         cfg_late_threshold,
    input  logic                gap,
    input  logic                counter_aligned,
    input  logic [11:0]         crossing_number,
    input  logic [7:0]          lane_aligned,
    input  logic [7:0]          lane_locked,
    input  logic [7:0]          lane_fill_error,
    input  logic [7:0]          lane_frame_error,
    input  logic                bc0_mismatch,
    input  logic                seed_overflow,
    input  logic                vertex_missing,

    // Cluster results, expected-time SRAM and candidates
    input  logic                cluster_valid,
    input  logic [2:0]          cluster_index,
    input  logic [7:0]          cluster_crystal,
    input  logic [10:0]         cluster_energy,
    input  logic [15:0]         cluster_time,
    input  logic [3:0]          cluster_bin,
    input  logic [11:0]         cluster_late_threshold,
    output logic                exp_sram_ce,
    output logic                exp_sram_we,
    output logic [7:0]          exp_sram_addr,
    output logic [127:0]        exp_sram_wd,
    input  logic [127:0]        exp_sram_rd,
    output logic                candidate_valid,
    output logic [2:0]          candidate_index,
    output logic [31:0]         candidate_data,

    // Calibration schedule, SRAMs and lanes
    input  logic                rel_pulse,
    output logic [7:0]          sram_ce,
    output logic [7:0]          sram_we,
    output logic [47:0]         sram_addr,
    output logic [255:0]        sram_wd,
    input  logic [2047:0]       sram_rd,
    output logic [7:0]          lane_cal_valid,
    output logic [39:0]         lane_cal_crystal,
    output logic [8*CAL_W-1:0]  lane_cal_row
);

    logic        cal_req;
    logic        cal_write;
    logic [2:0]  cal_lane;
    logic [4:0]  cal_index;
    logic [2:0]  cal_word;
    logic [31:0] cal_wdata;
    logic        cal_done;
    logic [31:0] cal_rdata;
    logic        exp_req;
    logic        exp_write;
    logic [1:0]  exp_word;
    logic [7:0]  exp_row;
    logic [31:0] exp_wdata;
    logic        exp_done;
    logic [31:0] exp_rdata;

    top_apb_core u_core (
        .clk                (clk),
        .rst_n              (rst_n),
        .req                (req),
        .held_addr          (held_addr),
        .held_wdata         (held_wdata),
        .held_write         (held_write),
        .ack                (ack),
        .reply_rdata        (reply_rdata),
        .reply_error        (reply_error),
        .cal_active         (cal_active),
        .release_delay      (release_delay),
        .delay_apply        (delay_apply),
        .flush_request      (flush_request),
        .cfg_seed_threshold (cfg_seed_threshold),
        .cfg_late_threshold (cfg_late_threshold),
        .gap                (gap),
        .counter_aligned    (counter_aligned),
        .crossing_number    (crossing_number),
        .lane_aligned       (lane_aligned),
        .lane_locked        (lane_locked),
        .lane_fill_error    (lane_fill_error),
        .lane_frame_error   (lane_frame_error),
        .bc0_mismatch       (bc0_mismatch),
        .seed_overflow      (seed_overflow),
        .vertex_missing     (vertex_missing),
        .cal_req            (cal_req),
        .cal_write          (cal_write),
        .cal_lane           (cal_lane),
        .cal_crystal        (cal_index),
        .cal_word           (cal_word),
        .cal_wdata          (cal_wdata),
        .cal_done           (cal_done),
        .cal_rdata          (cal_rdata),
        .exp_req            (exp_req),
        .exp_write          (exp_write),
        .exp_word           (exp_word),
        .exp_row            (exp_row),
        .exp_wdata          (exp_wdata),
        .exp_done           (exp_done),
        .exp_rdata          (exp_rdata)
    );

    top_calfeed u_calfeed (
        .clk              (clk),
        .rst_n            (rst_n),
        .rel_pulse        (rel_pulse),
        .gap              (gap),
        .cal_active       (cal_active),
        .cal_req          (cal_req),
        .cal_write        (cal_write),
        .cal_lane         (cal_lane),
        .cal_crystal      (cal_index),
        .cal_word         (cal_word),
        .cal_wdata        (cal_wdata),
        .cal_done         (cal_done),
        .cal_rdata        (cal_rdata),
        .sram_ce          (sram_ce),
        .sram_we          (sram_we),
        .sram_addr        (sram_addr),
        .sram_wd          (sram_wd),
        .sram_rd          (sram_rd),
        .lane_cal_valid   (lane_cal_valid),
        .lane_cal_crystal (lane_cal_crystal),
        .lane_cal_row     (lane_cal_row)
    );

    top_compare u_compare (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .cluster_valid          (cluster_valid),
        .cluster_index          (cluster_index),
        .cluster_crystal        (cluster_crystal),
        .cluster_energy         (cluster_energy),
        .cluster_time           (cluster_time),
        .cluster_bin            (cluster_bin),
        .cluster_late_threshold (cluster_late_threshold),
        .exp_req                (exp_req),
        .exp_write              (exp_write),
        .exp_word               (exp_word),
        .exp_row                (exp_row),
        .exp_wdata              (exp_wdata),
        .exp_done               (exp_done),
        .exp_rdata              (exp_rdata),
        .exp_sram_ce            (exp_sram_ce),
        .exp_sram_we            (exp_sram_we),
        .exp_sram_addr          (exp_sram_addr),
        .exp_sram_wd            (exp_sram_wd),
        .exp_sram_rd            (exp_sram_rd),
        .candidate_valid        (candidate_valid),
        .candidate_index        (candidate_index),
        .candidate_data         (candidate_data)
    );

endmodule
