// ----------------------------------------------------------------------------
// top_apb.sv : APB3 slave, pclk-side registers and handshake
// ----------------------------------------------------------------------------
module top_apb (
    // APB
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Core side
    input  logic        clk,
    input  logic        rst_n,

    output logic        cal_active,
    output logic [8:0]  release_delay,
    output logic        delay_apply,
    output logic        flush_request,
    output logic [15:0] cfg_seed_threshold,
    output logic [11:0] cfg_late_threshold,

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

    output logic        cal_req,
    output logic        cal_write,
    output logic [2:0]  cal_lane,
    output logic [4:0]  cal_crystal,
    output logic [2:0]  cal_word,
    output logic [31:0] cal_wdata,
    input  logic        cal_done,
    input  logic [31:0] cal_rdata,

    output logic        exp_req,
    output logic        exp_write,
    output logic [1:0]  exp_word,
    output logic [7:0]  exp_row,
    output logic [31:0] exp_wdata,
    input  logic        exp_done,
    input  logic [31:0] exp_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h4354_5401;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    logic       space_regs;
    logic [3:0] reg_index;
    logic       select_id;
    logic       select_scratch;
    logic       select_core;

    assign space_regs     = (paddr[15:6] == 10'd0);
    assign reg_index      = paddr[5:2];
    assign select_id      = space_regs & (reg_index == 4'd0);
    assign select_scratch = space_regs & (reg_index == 4'd8);

    assign select_core = (space_regs & (reg_index >= 4'd1) & (reg_index <= 4'd7))
                       | ((paddr[15:12] == 4'h4) & (paddr[11:4] < 8'd200))
                       | ((paddr[15:13] == 3'b100) & (paddr[9:5] < 5'd25));

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    logic ack;
    logic ack_sync;
    logic core_rst_sync_n;

    ctt_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (pclk),
        .data_in  (ack),
        .data_out (ack_sync)
    );

    ctt_sync #(
        .WIDTH (1)
    ) u_core_state_sync (
        .clk      (pclk),
        .data_in  (rst_n),
        .data_out (core_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------
    // Address, data and direction are not reset by presetn, because the core
    // side may still be copying them when the pclk side is reset.
    logic [15:2] held_addr;
    logic [31:0] held_wdata;
    logic        held_write;
    logic        accept;

    typedef enum logic [1:0] {
        IDLE,
        ACK_WAIT,
        REQUEST,
        REPLY
    } state_t;

    state_t state;

    // An access is also taken in its access phase, because a setup phase
    // that fell inside the pclk reset release was never seen and the master
    // then waits with penable high
    assign accept = psel & (state == IDLE);

    always_ff @(posedge pclk) begin
        if (accept) begin
            held_addr  <= paddr[15:2];
            held_wdata <= pwdata;
            held_write <= pwrite;
        end
    end

    // ------------------------------------------------------------------------
    // Transfer sequence
    // ------------------------------------------------------------------------
    logic [31:0] reply_rdata;
    logic        reply_error;
    logic        req;
    logic [31:0] scratch;

    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            state   <= IDLE;
            req     <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        if (select_core && core_rst_sync_n) begin
                            state <= ack_sync ? ACK_WAIT : REQUEST;
                            req   <= ~ack_sync;
                        end else begin
                            state   <= REPLY;
                            pready  <= 1'b1;
                            pslverr <= ~select_id & ~select_scratch;
                            if (!pwrite && select_id) begin
                                prdata <= ID_VALUE;
                            end
                            if (!pwrite && select_scratch) begin
                                prdata <= scratch;
                            end
                        end
                    end
                end
                ACK_WAIT: begin
                    if (!core_rst_sync_n) begin
                        state   <= REPLY;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (!ack_sync) begin
                        state <= REQUEST;
                        req   <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (!core_rst_sync_n) begin
                        state   <= REPLY;
                        req     <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (ack_sync) begin
                        state   <= REPLY;
                        req     <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= reply_error;
                        prdata  <= held_write ? 32'd0 : reply_rdata;
                    end
                end
                REPLY: begin
                    if (psel && penable) begin
                        state   <= IDLE;
                        pready  <= 1'b0;
                        pslverr <= 1'b0;
                        prdata  <= '0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // pclk registers
    // ------------------------------------------------------------------------
    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            scratch <= '0;
        end else if (accept && pwrite && select_scratch) begin
            scratch <= pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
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
        .cal_crystal        (cal_crystal),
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
