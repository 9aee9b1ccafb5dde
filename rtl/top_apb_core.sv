// ----------------------------------------------------------------------------
// top_apb_core.sv : core-side registers and request handshake
// ----------------------------------------------------------------------------
module top_apb_core (
    input  logic        clk,
    input  logic        rst_n,

    // Handshake from the pclk side, address and data held there
    input  logic        req,
    input  logic [15:2] held_addr,
    input  logic [31:0] held_wdata,
    input  logic        held_write,
    output logic        ack,
    output logic [31:0] reply_rdata,
    output logic        reply_error,

    // Configuration
    output logic        cal_active,
    output logic [8:0]  release_delay,
    output logic        delay_apply,
    output logic        flush_request,
    output logic [15:0] cfg_seed_threshold,
    output logic [11:0] cfg_late_threshold,

    // Status and error events
    input  logic        gap,
    input  logic        counter_aligned,
    input  logic [11:0] crossing_number,
    input  logic [7:0]  lane_aligned,
    input  logic [7:0]  lane_locked,
    input  logic [7:0]  lane_fill_error,
    input  logic [7:0]  lane_frame_error,
    input  logic        bc0_mismatch,
    input  logic        seed_overflow,
    input  logic        vertex_missing,

    // Calibration window
    output logic        cal_req,
    output logic        cal_write,
    output logic [2:0]  cal_lane,
    output logic [4:0]  cal_crystal,
    output logic [2:0]  cal_word,
    output logic [31:0] cal_wdata,
    input  logic        cal_done,
    input  logic [31:0] cal_rdata,

    // Expected-time window
    output logic        exp_req,
    output logic        exp_write,
    output logic [1:0]  exp_word,
    output logic [7:0]  exp_row,
    output logic [31:0] exp_wdata,
    input  logic        exp_done,
    input  logic [31:0] exp_rdata
);

    localparam logic [3:0] REG_CONTROL   = 4'd1;
    localparam logic [3:0] REG_DELAY     = 4'd2;
    localparam logic [3:0] REG_SEED      = 4'd3;
    localparam logic [3:0] REG_LATE      = 4'd4;
    localparam logic [3:0] REG_STATUS    = 4'd5;
    localparam logic [3:0] REG_ERRORS    = 4'd6;
    localparam logic [3:0] REG_CROSSING  = 4'd7;

    localparam logic [8:0] DELAY_MIN     = 9'd32;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    logic req_sync;

    ctt_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk      (clk),
        .data_in  (req),
        .data_out (req_sync)
    );

    // ------------------------------------------------------------------------
    // Access capture
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        WAIT_LOW,
        IDLE,
        DECODE,
        GAP_WAIT,
        WINDOW_WAIT,
        ACK
    } state_t;

    state_t      state;
    logic [15:2] addr;
    logic [31:0] wdata;
    logic        write;

    always_ff @(posedge clk) begin
        if (state == IDLE && req_sync) begin
            addr  <= held_addr;
            wdata <= held_wdata;
            write <= held_write;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    logic       space_regs;
    logic       space_exp;
    logic       space_cal;
    logic [3:0] reg_index;
    logic       addr_valid;
    logic       delay_legal;
    logic       gap_access;

    assign space_regs  = (addr[15:6] == 10'd0);
    assign space_exp   = (addr[15:12] == 4'h4) & (addr[11:4] < 8'd200);
    assign space_cal   = (addr[15:13] == 3'b100) & (addr[9:5] < 5'd25);
    assign reg_index   = addr[5:2];
    assign delay_legal = (wdata[8:0] >= DELAY_MIN);

    assign addr_valid = space_exp
                      | space_cal
                      | (space_regs & reg_index >= REG_CONTROL & reg_index <= REG_CROSSING);

    // CONTROL and RELEASE_DELAY writes take effect in the gap
    assign gap_access = space_regs & write
                      & ((reg_index == REG_CONTROL) | (reg_index == REG_DELAY & delay_legal));

    // ------------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------------
    logic [23:0] errors;
    logic [23:0] errors_set;
    logic [23:0] errors_clear;

    assign errors_set = {lane_frame_error, lane_fill_error, 5'd0, vertex_missing, seed_overflow, bc0_mismatch};

    assign errors_clear = (state == DECODE && space_regs && write && reg_index == REG_ERRORS) ? wdata[23:0] : 24'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            errors <= '0;
        end else begin
            errors <= (errors & ~errors_clear & 24'hFFFF07) | errors_set;
        end
    end

    // ------------------------------------------------------------------------
    // Register read data
    // ------------------------------------------------------------------------
    logic [31:0] reg_rdata;

    always_comb begin
        reg_rdata = '0;
        case (reg_index)
            REG_CONTROL:  reg_rdata = {31'd0, cal_active};
            REG_DELAY:    reg_rdata = {23'd0, release_delay};
            REG_SEED:     reg_rdata = {16'd0, cfg_seed_threshold};
            REG_LATE:     reg_rdata = {20'd0, cfg_late_threshold};
            REG_STATUS:   reg_rdata = {15'd0, counter_aligned, lane_locked, lane_aligned};
            REG_ERRORS:   reg_rdata = {8'd0, errors};
            REG_CROSSING: reg_rdata = {20'd0, crossing_number};
            default:      reg_rdata = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------
    // A request that fell before the reply was ready belongs to a pclk side
    // that was reset meanwhile: the access is completed without an ack.
    logic        finish;
    logic [31:0] finish_rdata;
    logic        finish_error;
    logic        req_dropped;

    always_comb begin
        finish       = 1'b0;
        finish_rdata = '0;
        finish_error = 1'b0;
        case (state)
            DECODE: begin
                if (!addr_valid) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end else if (!space_exp && !space_cal && !gap_access) begin
                    finish       = 1'b1;
                    finish_error = write & (reg_index == REG_DELAY);
                    finish_rdata = write ? 32'd0 : reg_rdata;
                end
            end
            GAP_WAIT: begin
                finish = gap;
            end
            WINDOW_WAIT: begin
                finish       = exp_done | cal_done;
                finish_rdata = write ? 32'd0 : (space_exp ? exp_rdata : cal_rdata);
            end
            default: begin
                finish = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_dropped <= 1'b0;
        end else if (state == IDLE) begin
            req_dropped <= 1'b0;
        end else if (!req_sync) begin
            req_dropped <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= WAIT_LOW;
            ack   <= 1'b0;
        end else begin
            case (state)
                WAIT_LOW: begin
                    if (!req_sync) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (req_sync) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (finish) begin
                        state <= ACK;
                    end else if (space_exp || space_cal) begin
                        state <= WINDOW_WAIT;
                    end else begin
                        state <= GAP_WAIT;
                    end
                end
                ACK: begin
                    if (!req_sync || req_dropped) begin
                        ack   <= 1'b0;
                        state <= IDLE;
                    end else begin
                        ack <= 1'b1;
                    end
                end
                default: begin
                    if (finish) begin
                        state <= ACK;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reply_rdata <= '0;
            reply_error <= 1'b0;
        end else if (finish) begin
            reply_rdata <= finish_rdata;
            reply_error <= finish_error;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cal_req <= 1'b0;
            exp_req <= 1'b0;
        end else begin
            cal_req <= (state == DECODE) & addr_valid & space_cal;
            exp_req <= (state == DECODE) & addr_valid & space_exp;
        end
    end

    // Window request fields
    assign exp_write   = write;
    assign exp_word    = addr[3:2];
    assign exp_row     = addr[11:4];
    assign exp_wdata   = wdata;
    assign cal_write   = write;
    assign cal_lane    = addr[12:10];
    assign cal_crystal = addr[9:5];
    assign cal_word    = addr[4:2];
    assign cal_wdata   = wdata;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic gap_write;

    assign gap_write = (state == GAP_WAIT) & gap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cal_active    <= 1'b0;
            release_delay <= 9'd64;
            delay_apply   <= 1'b0;
            flush_request <= 1'b0;
        end else begin
            delay_apply   <= 1'b0;
            flush_request <= 1'b0;
            if (gap_write && reg_index == REG_CONTROL) begin
                cal_active    <= wdata[0];
                flush_request <= wdata[1];
            end
            if (gap_write && reg_index == REG_DELAY) begin
                release_delay <= wdata[8:0];
                delay_apply   <= (wdata[8:0] != release_delay);
            end
        end
    end

    // Thresholds change at once; each crossing samples them itself
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_seed_threshold <= 16'd256;
            cfg_late_threshold <= 12'd64;
        end else if (state == DECODE && space_regs && write) begin
            if (reg_index == REG_SEED) begin
                cfg_seed_threshold <= wdata[15:0];
            end
            if (reg_index == REG_LATE) begin
                cfg_late_threshold <= wdata[11:0];
            end
        end
    end

endmodule
