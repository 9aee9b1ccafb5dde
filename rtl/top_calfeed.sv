// ----------------------------------------------------------------------------
// top_calfeed.sv : calibration reads, shadow writes and half swap
// ----------------------------------------------------------------------------
module top_calfeed #(
    parameter int CAL_W = ctt_pkg::CAL_W
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // Schedule
    input  logic                  rel_pulse,
    input  logic                  gap,
    input  logic                  cal_active,

    // Register window
    input  logic                  cal_req,
    input  logic                  cal_write,
    input  logic [2:0]            cal_lane,
    input  logic [4:0]            cal_crystal,
    input  logic [2:0]            cal_word,
    input  logic [31:0]           cal_wdata,
    output logic                  cal_done,
    output logic [31:0]           cal_rdata,

    // Calibration SRAMs
    output logic [7:0]            sram_ce,
    output logic [7:0]            sram_we,
    output logic [47:0]           sram_addr,
    output logic [1023:0]         sram_wd,
    input  logic [2047:0]         sram_rd,

    // Lane calibration ports
    output logic [7:0]            lane_cal_valid,
    output logic [39:0]           lane_cal_crystal,
    output logic [8*CAL_W-1:0]    lane_cal_row
);

    // Words of a row reachable through the window; the last one commits
    localparam int WORDS     = (CAL_W + 31) / 32;
    localparam int ROW_W     = 32 * WORDS;
    localparam int WORD_LAST = WORDS - 1;

    // ------------------------------------------------------------------------
    // Step counter from the two latest releases
    // ------------------------------------------------------------------------
    // Step i drives the SRAM pins from edge R+25+i, so the release is 24+i
    // cycles old in the cycle before. Releases are at least 28 cycles apart,
    // so at most one of the two is inside its 25 steps.
    logic [5:0] age_last;
    logic [5:0] age_previous;
    logic       step_last;
    logic       step_previous;
    logic       step_active;
    logic [4:0] step;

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

    assign step_last     = (age_last >= 6'd24) & (age_last <= 6'd48);
    assign step_previous = (age_previous >= 6'd24) & (age_previous <= 6'd48);
    assign step_active   = step_last | step_previous;

    always_comb begin
        if (step_last) begin
            step = 5'(age_last - 6'd24);
        end else begin
            step = 5'(age_previous - 6'd24);
        end
    end

    // ------------------------------------------------------------------------
    // Crystal order
    // ------------------------------------------------------------------------
    // North towers run rows 4 to 0, south towers rows 0 to 4
    logic [4:0] north_crystal;
    logic [4:0] south_crystal;

    always_comb begin
        if (step < 5'd5) begin
            north_crystal = step + 5'd20;
        end else if (step < 5'd10) begin
            north_crystal = step + 5'd10;
        end else if (step < 5'd15) begin
            north_crystal = step;
        end else if (step < 5'd20) begin
            north_crystal = step - 5'd10;
        end else begin
            north_crystal = step - 5'd20;
        end
    end

    assign south_crystal = step;

    // ------------------------------------------------------------------------
    // Window requests
    // ------------------------------------------------------------------------
    logic [ROW_W-1:0] staging [4];
    logic             pending;
    logic             pending_write;
    logic [2:0]       pending_lane;
    logic [4:0]       pending_crystal;
    logic [2:0]       pending_word;
    logic             issue;
    logic             local_done;
    logic             word_inside;

    assign word_inside = (cal_word <= 3'(WORD_LAST));
    assign issue       = pending & gap & ~step_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending    <= 1'b0;
            local_done <= 1'b0;
        end else begin
            local_done <= 1'b0;
            if (cal_req) begin
                if (word_inside && (!cal_write || cal_word == 3'(WORD_LAST))) begin
                    pending <= 1'b1;
                end else begin
                    local_done <= 1'b1;
                end
            end else if (issue) begin
                pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cal_req) begin
            pending_write   <= cal_write;
            pending_lane    <= cal_lane;
            pending_crystal <= cal_crystal;
            pending_word    <= cal_word;
        end
    end

    // Staging rows, one for each column of two SRAMs (lanes k and k + 4).
    // The copies are loaded alike and hold the same row, so that each drives
    // only the two SRAMs beside it instead of one row crossing the die.
    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (!rst_n) begin
                staging[c] <= '0;
            end else if (cal_req && cal_write) begin
                for (int w = 0; w < WORDS; w++) begin
                    if (cal_word == 3'(w)) begin
                        staging[c][32*w +: 32] <= cal_wdata;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM pins
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_ce <= '0;
            sram_we <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                sram_ce[k] <= step_active | (issue & (pending_lane == 3'(k)));
                sram_we[k] <= ~step_active & issue & pending_write & (pending_lane == 3'(k));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (step_active) begin
                sram_addr[6*k +: 6] <= {cal_active, (k < 4) ? north_crystal : south_crystal};
            end else if (issue) begin
                sram_addr[6*k +: 6] <= {~cal_active, pending_crystal};
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            sram_wd[256*c +: 256] = {{(256 - ROW_W){1'b0}}, staging[c]};
        end
    end

    // ------------------------------------------------------------------------
    // Tag pipeline
    // ------------------------------------------------------------------------
    logic       step_pins;
    logic       step_read;
    logic [4:0] north_pins;
    logic [4:0] north_read;
    logic [4:0] south_pins;
    logic [4:0] south_read;
    logic       access_pins;
    logic       access_read;
    logic       access_out;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_pins   <= 1'b0;
            step_read   <= 1'b0;
            access_pins <= 1'b0;
            access_read <= 1'b0;
            access_out  <= 1'b0;
        end else begin
            step_pins   <= step_active;
            step_read   <= step_pins;
            access_pins <= issue & ~step_active;
            access_read <= access_pins;
            access_out  <= access_read;
        end
    end

    always_ff @(posedge clk) begin
        north_pins <= north_crystal;
        north_read <= north_pins;
        south_pins <= south_crystal;
        south_read <= south_pins;
    end

    // ------------------------------------------------------------------------
    // Output registers to the lanes
    // ------------------------------------------------------------------------
    // The row register is a whole number of words wide, so the window read
    // takes its word from here one cycle later.
    logic [ROW_W-1:0] row_q [8];
    logic [7:0]       row_load;

    // One load enable a lane, a cycle ahead, to keep the enable fanout local
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_load <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                row_load[k] <= step_pins | (access_pins & (pending_lane == 3'(k)));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (row_load[k]) begin
                row_q[k] <= sram_rd[256*k +: ROW_W];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_cal_valid <= '0;
        end else begin
            lane_cal_valid <= {8{step_read}};
        end
    end

    always_ff @(posedge clk) begin
        if (step_read) begin
            lane_cal_crystal <= {{4{south_read}}, {4{north_read}}};
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lane_cal_row[CAL_W*k +: CAL_W] = row_q[k][CAL_W-1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Window reply
    // ------------------------------------------------------------------------
    // The word is picked next to each row register and merged one cycle later,
    // so the path across the die starts and ends at a register.
    logic [7:0]       reply_lane;
    logic [WORDS-1:0] reply_select;
    logic [31:0]      reply_word [8];
    logic [31:0]      reply_merge;
    logic             access_reply;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reply_lane <= '0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                reply_lane[k] <= access_read & ~pending_write & (pending_lane == 3'(k));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int w = 0; w < WORDS; w++) begin
            reply_select[w] <= (pending_word == 3'(w));
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            reply_word[k] <= '0;
            for (int w = 0; w < WORDS; w++) begin
                if (reply_lane[k] && reply_select[w]) begin
                    reply_word[k] <= row_q[k][32*w +: 32];
                end
            end
        end
    end

    always_comb begin
        reply_merge = '0;
        for (int k = 0; k < 8; k++) begin
            reply_merge = reply_merge | reply_word[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_reply <= 1'b0;
            cal_done     <= 1'b0;
            cal_rdata    <= '0;
        end else begin
            access_reply <= access_out;
            cal_done     <= local_done | access_reply;
            if (access_reply) begin
                cal_rdata <= reply_merge;
            end else if (local_done) begin
                cal_rdata <= '0;
            end
        end
    end

endmodule
