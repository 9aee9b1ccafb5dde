// ----------------------------------------------------------------------------
// ctt_top.sv : block top, lanes, SRAMs and control units
// ----------------------------------------------------------------------------
module ctt_top (
    // Core clock and reset
    input  logic        core_clk,
    input  logic        core_rst_n,
    // Links
    input  logic        rx_clk0,
    input  logic        rx_clk1,
    input  logic        rx_clk2,
    input  logic        rx_clk3,
    input  logic        rx_clk4,
    input  logic        rx_clk5,
    input  logic        rx_clk6,
    input  logic        rx_clk7,
    input  logic        rx_rst_n0,
    input  logic        rx_rst_n1,
    input  logic        rx_rst_n2,
    input  logic        rx_rst_n3,
    input  logic        rx_rst_n4,
    input  logic        rx_rst_n5,
    input  logic        rx_rst_n6,
    input  logic        rx_rst_n7,
    input  logic [31:0] rx_data0,
    input  logic [31:0] rx_data1,
    input  logic [31:0] rx_data2,
    input  logic [31:0] rx_data3,
    input  logic [31:0] rx_data4,
    input  logic [31:0] rx_data5,
    input  logic [31:0] rx_data6,
    input  logic [31:0] rx_data7,
    input  logic        rx_valid0,
    input  logic        rx_valid1,
    input  logic        rx_valid2,
    input  logic        rx_valid3,
    input  logic        rx_valid4,
    input  logic        rx_valid5,
    input  logic        rx_valid6,
    input  logic        rx_valid7,

    // Vertex
    input  logic        vtx_valid,
    input  logic        vtx_bc0,
    input  logic [9:0]  vtx_z,

    // Candidates
    output logic        cand_frame,
    output logic        cand_valid,
    output logic [31:0] cand_data,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [15:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Test
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [35:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk;
    logic apb_clk;

    ctt_clock_mux u_core_clk_mux (
        .clk_a   (core_clk),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (clk)
    );

    ctt_clock_mux u_pclk_mux (
        .clk_a   (pclk),
        .clk_b   (scan_clk),
        .select  (scan_mode),
        .clk_out (apb_clk)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic       rst_n;
    logic       apb_rst_n;
    logic [7:0] lane_rst_n;

    ctt_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (rst_n)
    );

    ctt_reset_sync u_apb_reset_sync (
        .clk       (apb_clk),
        .rst_n_in  (presetn),
        .rst_n_out (apb_rst_n)
    );

    // One register a lane, placed by the lane's core pins
    always_ff @(posedge clk) begin
        lane_rst_n <= {8{rst_n}};
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    localparam int CAL_W = ctt_pkg::CAL_W;

    logic [7:0]         aln_start;
    logic [95:0]        aln_crossing;
    logic [7:0]         aln_read;
    logic [7:0]         aln_flush;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]         aln_head_valid;
    logic [95:0]        aln_head_crossing;
    logic [7:0]         sts_crc_error;
    logic [39:0]        fit_crystal;
    logic [31:0]        fit_flags;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]         aln_locked;
    logic [7:0]         aln_aligned;
    logic [7:0]         aln_fill_error;
    logic [7:0]         cal_valid;
    logic [39:0]        cal_crystal;
    logic [8*CAL_W-1:0] cal_row;
    logic [7:0]         fit_valid;
    logic [127:0]       fit_energy;
    logic [127:0]       fit_time;
    logic [7:0]         sts_frame_error;

    ctt_lane u_lane0 (
        .rx_clk            (rx_clk0),
        .rx_rst_n          (rx_rst_n0),
        .rx_data           (rx_data0),
        .rx_valid          (rx_valid0),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[0]),
        .aln_start         (aln_start[0]),
        .aln_crossing      (aln_crossing[11:0]),
        .aln_read          (aln_read[0]),
        .aln_flush         (aln_flush[0]),
        .aln_head_valid    (aln_head_valid[0]),
        .aln_head_crossing (aln_head_crossing[11:0]),
        .aln_locked        (aln_locked[0]),
        .aln_aligned       (aln_aligned[0]),
        .aln_fill_error    (aln_fill_error[0]),
        .cal_valid         (cal_valid[0]),
        .cal_crystal       (cal_crystal[4:0]),
        .cal_row           (cal_row[CAL_W*0 +: CAL_W]),
        .cfg_tower         (4'd0),
        .fit_valid         (fit_valid[0]),
        .fit_crystal       (fit_crystal[4:0]),
        .fit_energy        (fit_energy[15:0]),
        .fit_time          (fit_time[15:0]),
        .fit_flags         (fit_flags[3:0]),
        .sts_frame_error   (sts_frame_error[0]),
        .sts_crc_error     (sts_crc_error[0]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );

    ctt_lane u_lane1 (
        .rx_clk            (rx_clk1),
        .rx_rst_n          (rx_rst_n1),
        .rx_data           (rx_data1),
        .rx_valid          (rx_valid1),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[1]),
        .aln_start         (aln_start[1]),
        .aln_crossing      (aln_crossing[23:12]),
        .aln_read          (aln_read[1]),
        .aln_flush         (aln_flush[1]),
        .aln_head_valid    (aln_head_valid[1]),
        .aln_head_crossing (aln_head_crossing[23:12]),
        .aln_locked        (aln_locked[1]),
        .aln_aligned       (aln_aligned[1]),
        .aln_fill_error    (aln_fill_error[1]),
        .cal_valid         (cal_valid[1]),
        .cal_crystal       (cal_crystal[9:5]),
        .cal_row           (cal_row[CAL_W*1 +: CAL_W]),
        .cfg_tower         (4'd1),
        .fit_valid         (fit_valid[1]),
        .fit_crystal       (fit_crystal[9:5]),
        .fit_energy        (fit_energy[31:16]),
        .fit_time          (fit_time[31:16]),
        .fit_flags         (fit_flags[7:4]),
        .sts_frame_error   (sts_frame_error[1]),
        .sts_crc_error     (sts_crc_error[1]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    ctt_lane u_lane2 (
        .rx_clk            (rx_clk2),
        .rx_rst_n          (rx_rst_n2),
        .rx_data           (rx_data2),
        .rx_valid          (rx_valid2),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[2]),
        .aln_start         (aln_start[2]),
        .aln_crossing      (aln_crossing[35:24]),
        .aln_read          (aln_read[2]),
        .aln_flush         (aln_flush[2]),
        .aln_head_valid    (aln_head_valid[2]),
        .aln_head_crossing (aln_head_crossing[35:24]),
        .aln_locked        (aln_locked[2]),
        .aln_aligned       (aln_aligned[2]),
        .aln_fill_error    (aln_fill_error[2]),
        .cal_valid         (cal_valid[2]),
        .cal_crystal       (cal_crystal[14:10]),
        .cal_row           (cal_row[CAL_W*2 +: CAL_W]),
        .cfg_tower         (4'd2),
        .fit_valid         (fit_valid[2]),
        .fit_crystal       (fit_crystal[14:10]),
        .fit_energy        (fit_energy[47:32]),
        .fit_time          (fit_time[47:32]),
        .fit_flags         (fit_flags[11:8]),
        .sts_frame_error   (sts_frame_error[2]),
        .sts_crc_error     (sts_crc_error[2]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    ctt_lane u_lane3 (
        .rx_clk            (rx_clk3),
        .rx_rst_n          (rx_rst_n3),
        .rx_data           (rx_data3),
        .rx_valid          (rx_valid3),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[3]),
        .aln_start         (aln_start[3]),
        .aln_crossing      (aln_crossing[47:36]),
        .aln_read          (aln_read[3]),
        .aln_flush         (aln_flush[3]),
        .aln_head_valid    (aln_head_valid[3]),
        .aln_head_crossing (aln_head_crossing[47:36]),
        .aln_locked        (aln_locked[3]),
        .aln_aligned       (aln_aligned[3]),
        .aln_fill_error    (aln_fill_error[3]),
        .cal_valid         (cal_valid[3]),
        .cal_crystal       (cal_crystal[19:15]),
        .cal_row           (cal_row[CAL_W*3 +: CAL_W]),
        .cfg_tower         (4'd3),
        .fit_valid         (fit_valid[3]),
        .fit_crystal       (fit_crystal[19:15]),
        .fit_energy        (fit_energy[63:48]),
        .fit_time          (fit_time[63:48]),
        .fit_flags         (fit_flags[15:12]),
        .sts_frame_error   (sts_frame_error[3]),
        .sts_crc_error     (sts_crc_error[3]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    ctt_lane u_lane4 (
        .rx_clk            (rx_clk4),
        .rx_rst_n          (rx_rst_n4),
        .rx_data           (rx_data4),
        .rx_valid          (rx_valid4),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[4]),
        .aln_start         (aln_start[4]),
        .aln_crossing      (aln_crossing[59:48]),
        .aln_read          (aln_read[4]),
        .aln_flush         (aln_flush[4]),
        .aln_head_valid    (aln_head_valid[4]),
        .aln_head_crossing (aln_head_crossing[59:48]),
        .aln_locked        (aln_locked[4]),
        .aln_aligned       (aln_aligned[4]),
        .aln_fill_error    (aln_fill_error[4]),
        .cal_valid         (cal_valid[4]),
        .cal_crystal       (cal_crystal[24:20]),
        .cal_row           (cal_row[CAL_W*4 +: CAL_W]),
        .cfg_tower         (4'd4),
        .fit_valid         (fit_valid[4]),
        .fit_crystal       (fit_crystal[24:20]),
        .fit_energy        (fit_energy[79:64]),
        .fit_time          (fit_time[79:64]),
        .fit_flags         (fit_flags[19:16]),
        .sts_frame_error   (sts_frame_error[4]),
        .sts_crc_error     (sts_crc_error[4]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16])
    );

    ctt_lane u_lane5 (
        .rx_clk            (rx_clk5),
        .rx_rst_n          (rx_rst_n5),
        .rx_data           (rx_data5),
        .rx_valid          (rx_valid5),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[5]),
        .aln_start         (aln_start[5]),
        .aln_crossing      (aln_crossing[71:60]),
        .aln_read          (aln_read[5]),
        .aln_flush         (aln_flush[5]),
        .aln_head_valid    (aln_head_valid[5]),
        .aln_head_crossing (aln_head_crossing[71:60]),
        .aln_locked        (aln_locked[5]),
        .aln_aligned       (aln_aligned[5]),
        .aln_fill_error    (aln_fill_error[5]),
        .cal_valid         (cal_valid[5]),
        .cal_crystal       (cal_crystal[29:25]),
        .cal_row           (cal_row[CAL_W*5 +: CAL_W]),
        .cfg_tower         (4'd5),
        .fit_valid         (fit_valid[5]),
        .fit_crystal       (fit_crystal[29:25]),
        .fit_energy        (fit_energy[95:80]),
        .fit_time          (fit_time[95:80]),
        .fit_flags         (fit_flags[23:20]),
        .sts_frame_error   (sts_frame_error[5]),
        .sts_crc_error     (sts_crc_error[5]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:20]),
        .scan_out          (scan_out[23:20])
    );

    ctt_lane u_lane6 (
        .rx_clk            (rx_clk6),
        .rx_rst_n          (rx_rst_n6),
        .rx_data           (rx_data6),
        .rx_valid          (rx_valid6),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[6]),
        .aln_start         (aln_start[6]),
        .aln_crossing      (aln_crossing[83:72]),
        .aln_read          (aln_read[6]),
        .aln_flush         (aln_flush[6]),
        .aln_head_valid    (aln_head_valid[6]),
        .aln_head_crossing (aln_head_crossing[83:72]),
        .aln_locked        (aln_locked[6]),
        .aln_aligned       (aln_aligned[6]),
        .aln_fill_error    (aln_fill_error[6]),
        .cal_valid         (cal_valid[6]),
        .cal_crystal       (cal_crystal[34:30]),
        .cal_row           (cal_row[CAL_W*6 +: CAL_W]),
        .cfg_tower         (4'd6),
        .fit_valid         (fit_valid[6]),
        .fit_crystal       (fit_crystal[34:30]),
        .fit_energy        (fit_energy[111:96]),
        .fit_time          (fit_time[111:96]),
        .fit_flags         (fit_flags[27:24]),
        .sts_frame_error   (sts_frame_error[6]),
        .sts_crc_error     (sts_crc_error[6]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[27:24]),
        .scan_out          (scan_out[27:24])
    );

    ctt_lane u_lane7 (
        .rx_clk            (rx_clk7),
        .rx_rst_n          (rx_rst_n7),
        .rx_data           (rx_data7),
        .rx_valid          (rx_valid7),
        .core_clk          (clk),
        .core_rst_n        (lane_rst_n[7]),
        .aln_start         (aln_start[7]),
        .aln_crossing      (aln_crossing[95:84]),
        .aln_read          (aln_read[7]),
        .aln_flush         (aln_flush[7]),
        .aln_head_valid    (aln_head_valid[7]),
        .aln_head_crossing (aln_head_crossing[95:84]),
        .aln_locked        (aln_locked[7]),
        .aln_aligned       (aln_aligned[7]),
        .aln_fill_error    (aln_fill_error[7]),
        .cal_valid         (cal_valid[7]),
        .cal_crystal       (cal_crystal[39:35]),
        .cal_row           (cal_row[CAL_W*7 +: CAL_W]),
        .cfg_tower         (4'd7),
        .fit_valid         (fit_valid[7]),
        .fit_crystal       (fit_crystal[39:35]),
        .fit_energy        (fit_energy[127:112]),
        .fit_time          (fit_time[127:112]),
        .fit_flags         (fit_flags[31:28]),
        .sts_frame_error   (sts_frame_error[7]),
        .sts_crc_error     (sts_crc_error[7]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[31:28]),
        .scan_out          (scan_out[31:28])
    );

    // Top chains are stitched after placement
    assign scan_out[35:32] = 4'd0;

    // ------------------------------------------------------------------------
    // Aligner
    // ------------------------------------------------------------------------
    logic        cal_active;
    logic [8:0]  release_delay;
    logic        delay_apply;
    logic        flush_request;
    logic [15:0] cfg_seed_threshold;
    logic [11:0] cfg_late_threshold;
    logic        rel_pulse;
    logic [11:0] rel_crossing;
    logic        rel_vertex_valid;
    logic [3:0]  rel_vertex_bin;
    logic        gap;
    logic        counter_aligned;
    logic [11:0] crossing_number;
    logic [7:0]  lane_aligned;
    logic [7:0]  lane_locked;
    logic [7:0]  lane_fill_error;
    logic [7:0]  lane_frame_error;
    logic        bc0_mismatch;
    logic        vertex_missing;
    logic        seed_overflow;

    top_aligner u_aligner (
        .clk              (clk),
        .rst_n            (rst_n),
        .vtx_valid        (vtx_valid),
        .vtx_bc0          (vtx_bc0),
        .vtx_z            (vtx_z),
        .release_delay    (release_delay),
        .delay_apply      (delay_apply),
        .flush_request    (flush_request),
        .aln_start        (aln_start),
        .aln_crossing     (aln_crossing),
        .aln_read         (aln_read),
        .aln_flush        (aln_flush),
        .aln_locked       (aln_locked),
        .aln_aligned      (aln_aligned),
        .aln_fill_error   (aln_fill_error),
        .sts_frame_error  (sts_frame_error),
        .rel_pulse        (rel_pulse),
        .rel_crossing     (rel_crossing),
        .rel_vertex_valid (rel_vertex_valid),
        .rel_vertex_bin   (rel_vertex_bin),
        .gap              (gap),
        .counter_aligned  (counter_aligned),
        .crossing_number  (crossing_number),
        .lane_aligned     (lane_aligned),
        .lane_locked      (lane_locked),
        .lane_fill_error  (lane_fill_error),
        .lane_frame_error (lane_frame_error),
        .bc0_mismatch     (bc0_mismatch),
        .vertex_missing   (vertex_missing)
    );

    // ------------------------------------------------------------------------
    // Calibration feed and SRAMs
    // ------------------------------------------------------------------------
    logic          cal_req;
    logic          cal_write;
    logic [2:0]    cal_lane;
    logic [4:0]    cal_index;
    logic [2:0]    cal_word;
    logic [31:0]   cal_wdata;
    logic          cal_done;
    logic [31:0]   cal_rdata;
    logic [7:0]    cal_ce;
    logic [7:0]    cal_we;
    logic [47:0]   cal_addr;
    logic [1023:0] cal_wd;
    logic [2047:0] cal_rd;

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
        .sram_ce          (cal_ce),
        .sram_we          (cal_we),
        .sram_addr        (cal_addr),
        .sram_wd          (cal_wd),
        .sram_rd          (cal_rd),
        .lane_cal_valid   (cal_valid),
        .lane_cal_crystal (cal_crystal),
        .lane_cal_row     (cal_row)
    );

    ctt_sram_cal u_cal0 (
        .clk  (clk),
        .ce   (cal_ce[0]),
        .we   (cal_we[0]),
        .addr (cal_addr[5:0]),
        .wd   (cal_wd[255:0]),
        .rd   (cal_rd[255:0])
    );

    ctt_sram_cal u_cal1 (
        .clk  (clk),
        .ce   (cal_ce[1]),
        .we   (cal_we[1]),
        .addr (cal_addr[11:6]),
        .wd   (cal_wd[511:256]),
        .rd   (cal_rd[511:256])
    );

    ctt_sram_cal u_cal2 (
        .clk  (clk),
        .ce   (cal_ce[2]),
        .we   (cal_we[2]),
        .addr (cal_addr[17:12]),
        .wd   (cal_wd[767:512]),
        .rd   (cal_rd[767:512])
    );

    ctt_sram_cal u_cal3 (
        .clk  (clk),
        .ce   (cal_ce[3]),
        .we   (cal_we[3]),
        .addr (cal_addr[23:18]),
        .wd   (cal_wd[1023:768]),
        .rd   (cal_rd[1023:768])
    );

    ctt_sram_cal u_cal4 (
        .clk  (clk),
        .ce   (cal_ce[4]),
        .we   (cal_we[4]),
        .addr (cal_addr[29:24]),
        .wd   (cal_wd[255:0]),
        .rd   (cal_rd[1279:1024])
    );

    ctt_sram_cal u_cal5 (
        .clk  (clk),
        .ce   (cal_ce[5]),
        .we   (cal_we[5]),
        .addr (cal_addr[35:30]),
        .wd   (cal_wd[511:256]),
        .rd   (cal_rd[1535:1280])
    );

    ctt_sram_cal u_cal6 (
        .clk  (clk),
        .ce   (cal_ce[6]),
        .we   (cal_we[6]),
        .addr (cal_addr[41:36]),
        .wd   (cal_wd[767:512]),
        .rd   (cal_rd[1791:1536])
    );

    ctt_sram_cal u_cal7 (
        .clk  (clk),
        .ce   (cal_ce[7]),
        .we   (cal_we[7]),
        .addr (cal_addr[47:42]),
        .wd   (cal_wd[1023:768]),
        .rd   (cal_rd[2047:1792])
    );

    // ------------------------------------------------------------------------
    // Map and seeds
    // ------------------------------------------------------------------------
    logic [3:0]   map_wen;
    logic [23:0]  map_waddr;
    logic [255:0] map_wdata;
    logic [3:0]   map_ren;
    logic [23:0]  map_raddr;
    logic [255:0] map_rdata;
    logic         stream_valid;
    logic [4:0]   stream_step;
    logic         stream_bank;
    logic [4:0]   stream_column;
    logic         stream_cross;
    logic [127:0] stream_energy;
    logic [15:0]  stream_threshold;
    logic [3:0]   xing_bin;
    logic [11:0]  xing_late_threshold;

    top_map u_map (
        .clk                 (clk),
        .rst_n               (rst_n),
        .rel_pulse           (rel_pulse),
        .rel_crossing        (rel_crossing),
        .rel_vertex_valid    (rel_vertex_valid),
        .rel_vertex_bin      (rel_vertex_bin),
        .cfg_seed_threshold  (cfg_seed_threshold),
        .cfg_late_threshold  (cfg_late_threshold),
        .fit_valid           (fit_valid),
        .fit_energy          (fit_energy),
        .fit_time            (fit_time),
        .map_wen             (map_wen),
        .map_waddr           (map_waddr),
        .map_wdata           (map_wdata),
        .stream_valid        (stream_valid),
        .stream_step         (stream_step),
        .stream_bank         (stream_bank),
        .stream_column       (stream_column),
        .stream_cross        (stream_cross),
        .stream_energy       (stream_energy),
        .stream_threshold    (stream_threshold),
        .xing_bin            (xing_bin),
        .xing_late_threshold (xing_late_threshold)
    );

    ctt_sram_map u_map0 (
        .clk   (clk),
        .wen   (map_wen[0]),
        .waddr (map_waddr[5:0]),
        .wdata (map_wdata[63:0]),
        .ren   (map_ren[0]),
        .raddr (map_raddr[5:0]),
        .rdata (map_rdata[63:0])
    );

    ctt_sram_map u_map1 (
        .clk   (clk),
        .wen   (map_wen[1]),
        .waddr (map_waddr[11:6]),
        .wdata (map_wdata[127:64]),
        .ren   (map_ren[1]),
        .raddr (map_raddr[11:6]),
        .rdata (map_rdata[127:64])
    );

    ctt_sram_map u_map2 (
        .clk   (clk),
        .wen   (map_wen[2]),
        .waddr (map_waddr[17:12]),
        .wdata (map_wdata[191:128]),
        .ren   (map_ren[2]),
        .raddr (map_raddr[17:12]),
        .rdata (map_rdata[191:128])
    );

    ctt_sram_map u_map3 (
        .clk   (clk),
        .wen   (map_wen[3]),
        .waddr (map_waddr[23:18]),
        .wdata (map_wdata[255:192]),
        .ren   (map_ren[3]),
        .raddr (map_raddr[23:18]),
        .rdata (map_rdata[255:192])
    );

    logic         list_bank;
    logic [2:0]   list_index;
    logic         list_valid;
    logic [7:0]   list_crystal;

    top_seed u_seed (
        .clk                 (clk),
        .rst_n               (rst_n),
        .stream_valid        (stream_valid),
        .stream_step         (stream_step),
        .stream_bank         (stream_bank),
        .stream_column       (stream_column),
        .stream_cross        (stream_cross),
        .stream_energy       (stream_energy),
        .stream_threshold    (stream_threshold),
        .list_bank           (list_bank),
        .list_index          (list_index),
        .list_valid          (list_valid),
        .list_crystal        (list_crystal),
        .seed_overflow       (seed_overflow)
    );

    // ------------------------------------------------------------------------
    // Clusters
    // ------------------------------------------------------------------------
    logic         cluster_valid;
    logic [2:0]   cluster_index;
    logic [7:0]   cluster_crystal;
    logic [10:0]  cluster_energy;
    logic [15:0]  cluster_time;
    logic [3:0]   cluster_bin;
    logic [11:0]  cluster_late_threshold;
    logic         frame_start;

    top_cluster u_cluster (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .stream_valid           (stream_valid),
        .stream_step            (stream_step),
        .stream_bank            (stream_bank),
        .xing_bin               (xing_bin),
        .xing_late_threshold    (xing_late_threshold),
        .list_bank              (list_bank),
        .list_index             (list_index),
        .list_valid             (list_valid),
        .list_crystal           (list_crystal),
        .map_ren                (map_ren),
        .map_raddr              (map_raddr),
        .map_rdata              (map_rdata),
        .cluster_valid          (cluster_valid),
        .cluster_index          (cluster_index),
        .cluster_crystal        (cluster_crystal),
        .cluster_energy         (cluster_energy),
        .cluster_time           (cluster_time),
        .cluster_bin            (cluster_bin),
        .cluster_late_threshold (cluster_late_threshold),
        .frame_start            (frame_start)
    );

    // ------------------------------------------------------------------------
    // Comparison, expected-time SRAM and output
    // ------------------------------------------------------------------------
    logic         exp_sram_ce;
    logic         exp_sram_we;
    logic [7:0]   exp_sram_addr;
    logic [127:0] exp_sram_wd;
    logic [127:0] exp_sram_rd;
    logic         exp_req;
    logic         exp_write;
    logic [1:0]   exp_word;
    logic [7:0]   exp_row;
    logic [31:0]  exp_wdata;
    logic         exp_done;
    logic [31:0]  exp_rdata;
    logic         candidate_valid;
    logic [2:0]   candidate_index;
    logic [31:0]  candidate_data;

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

    ctt_sram_exp u_exp (
        .clk  (clk),
        .ce   (exp_sram_ce),
        .we   (exp_sram_we),
        .addr (exp_sram_addr),
        .wd   (exp_sram_wd),
        .rd   (exp_sram_rd)
    );

    top_output u_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .frame_start     (frame_start),
        .candidate_valid (candidate_valid),
        .candidate_index (candidate_index),
        .candidate_data  (candidate_data),
        .cand_frame      (cand_frame),
        .cand_valid      (cand_valid),
        .cand_data       (cand_data)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    top_apb u_apb (
        .pclk               (apb_clk),
        .prst_n             (apb_rst_n),
        .psel               (psel),
        .penable            (penable),
        .pwrite             (pwrite),
        .paddr              (paddr),
        .pwdata             (pwdata),
        .prdata             (prdata),
        .pready             (pready),
        .pslverr            (pslverr),
        .clk                (clk),
        .rst_n              (rst_n),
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

endmodule
