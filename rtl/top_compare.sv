// ----------------------------------------------------------------------------
// top_compare.sv : expected time, late decision and candidate word
// ----------------------------------------------------------------------------
module top_compare (
    input  logic         clk,
    input  logic         rst_n,

    // Cluster result
    input  logic         cluster_valid,
    input  logic [2:0]   cluster_index,
    input  logic [7:0]   cluster_crystal,
    input  logic [10:0]  cluster_energy,
    input  logic [15:0]  cluster_time,
    input  logic [3:0]   cluster_bin,
    input  logic [11:0]  cluster_late_threshold,

    // Register window
    input  logic         exp_req,
    input  logic         exp_write,
    input  logic [1:0]   exp_word,
    input  logic [7:0]   exp_row,
    input  logic [31:0]  exp_wdata,
    output logic         exp_done,
    output logic [31:0]  exp_rdata,

    // Expected-time SRAM
    output logic         exp_sram_ce,
    output logic         exp_sram_we,
    output logic [7:0]   exp_sram_addr,
    output logic [127:0] exp_sram_wd,
    input  logic [127:0] exp_sram_rd,

    // Candidate
    output logic         candidate_valid,
    output logic [2:0]   candidate_index,
    output logic [31:0]  candidate_data
);

    localparam int WORD_LAST = 3;

    // ------------------------------------------------------------------------
    // Window access
    // ------------------------------------------------------------------------
    // Words 0 to 2 only fill the staging register. Word 3 and every read wait
    // for a cycle in which the comparison leaves the SRAM pins free.
    logic [95:0] staging;
    logic [31:0] staging_last;
    logic        access_pending;
    logic        access_write;
    logic [1:0]  access_word;
    logic [7:0]  access_row;
    logic        access_issue;
    logic        access_sram;
    logic        access_reply;
    logic        access_done;
    logic        staged_done;

    assign access_issue = access_pending & ~cluster_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            staged_done    <= 1'b0;
        end else begin
            staged_done <= exp_req & exp_write & (exp_word != 2'(WORD_LAST));
            if (exp_req & ~(exp_write & (exp_word != 2'(WORD_LAST)))) begin
                access_pending <= 1'b1;
            end else if (access_issue) begin
                access_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (exp_req) begin
            access_write <= exp_write;
            access_word  <= exp_word;
            access_row   <= exp_row;
        end
        if (exp_req & exp_write) begin
            case (exp_word)
                2'd0:    staging[31:0]  <= exp_wdata;
                2'd1:    staging[63:32] <= exp_wdata;
                2'd2:    staging[95:64] <= exp_wdata;
                default: staging_last   <= exp_wdata;
            endcase
        end
    end

    assign exp_sram_wd = {staging_last, staging};

    // ------------------------------------------------------------------------
    // SRAM pins
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            exp_sram_ce <= 1'b0;
            exp_sram_we <= 1'b0;
        end else begin
            exp_sram_ce <= cluster_valid | access_issue;
            exp_sram_we <= ~cluster_valid & access_issue & access_write;
        end
    end

    always_ff @(posedge clk) begin
        if (cluster_valid) begin
            exp_sram_addr <= cluster_crystal;
        end else if (access_issue) begin
            exp_sram_addr <= access_row;
        end
    end

    // Read data follows the SRAM edge, the reply is registered after it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_sram  <= 1'b0;
            access_reply <= 1'b0;
            access_done  <= 1'b0;
        end else begin
            access_sram  <= access_issue;
            access_reply <= access_sram;
            access_done  <= access_reply;
        end
    end

    always_ff @(posedge clk) begin
        if (access_reply) begin
            exp_rdata <= exp_sram_rd[32*int'(access_word) +: 32];
        end
    end

    assign exp_done = access_done | staged_done;

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------
    // Cluster results are at least three cycles apart, so one register
    // holds a seed until its expected time arrives.
    logic        seed_issued;
    logic        seed_ready;
    logic [2:0]  seed_index;
    logic [7:0]  seed_crystal;
    logic [10:0] seed_energy;
    logic [15:0] seed_time;
    logic [3:0]  seed_bin;
    logic [11:0] seed_late_threshold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seed_issued <= 1'b0;
            seed_ready  <= 1'b0;
        end else begin
            seed_issued <= cluster_valid;
            seed_ready  <= seed_issued;
        end
    end

    always_ff @(posedge clk) begin
        if (cluster_valid) begin
            seed_index          <= cluster_index;
            seed_crystal        <= cluster_crystal;
            seed_energy         <= cluster_energy;
            seed_time           <= cluster_time;
            seed_bin            <= cluster_bin;
            seed_late_threshold <= cluster_late_threshold;
        end
    end

    // dt = clamp(t_cl - 16 * expected) to 12 bits
    logic [7:0]         expected;
    logic signed [17:0] difference;
    logic signed [11:0] delta;
    logic               late;

    assign expected   = exp_sram_rd[8*int'(seed_bin) +: 8];
    assign difference = 18'($signed(seed_time)) - $signed({6'd0, expected, 4'd0});

    always_comb begin
        if (difference > 18'sd2047) begin
            delta = 12'sd2047;
        end else if (difference < -18'sd2048) begin
            delta = -12'sd2048;
        end else begin
            delta = difference[11:0];
        end
    end

    assign late = (delta > $signed(seed_late_threshold));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= seed_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (seed_ready) begin
            candidate_index <= seed_index;
            candidate_data  <= {late, seed_crystal, seed_energy, delta};
        end
    end

endmodule
