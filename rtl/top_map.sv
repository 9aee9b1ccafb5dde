// ----------------------------------------------------------------------------
// top_map.sv : lane fit results into the map SRAMs
// ----------------------------------------------------------------------------
module top_map (
    input  logic         clk,
    input  logic         rst_n,

    // Release
    input  logic         rel_pulse,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  rel_crossing,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         rel_vertex_valid,
    input  logic [3:0]   rel_vertex_bin,
    input  logic [15:0]  cfg_seed_threshold,
    input  logic [11:0]  cfg_late_threshold,

    // Lane fit results, lane K in slice K
    input  logic [7:0]   fit_valid,
    input  logic [127:0] fit_energy,
    input  logic [127:0] fit_time,

    // Map SRAM write ports
    output logic [3:0]   map_wen,
    output logic [23:0]  map_waddr,
    output logic [255:0] map_wdata,

    // Write stream for the seed finder and the cluster
    output logic         stream_valid,
    output logic [4:0]   stream_step,
    output logic         stream_bank,
    output logic [4:0]   stream_column,
    output logic         stream_cross,
    output logic [127:0] stream_energy,
    output logic [15:0]  stream_threshold,

    // Crossing settings, from the first map write to the next crossing's
    output logic [3:0]   xing_bin,
    output logic [11:0]  xing_late_threshold
);

    localparam int HOP_LAST  = 26;
    localparam int STEP_LAST = 24;

    // ------------------------------------------------------------------------
    // Release timers
    // ------------------------------------------------------------------------
    // Two hops of 27 cycles carry a release to edge R+54, the first write.
    // Releases are at least 28 cycles apart, so each hop holds one crossing.
    logic       early_run;
    logic [4:0] early_count;
    logic       early_bank;
    logic [3:0] early_bin;
    logic       early_done;
    logic       late_run;
    logic [4:0] late_count;
    logic       late_bank;
    logic [3:0] late_bin;
    logic       late_done;

    assign early_done = early_run & (early_count == 5'(HOP_LAST));
    assign late_done  = late_run & (late_count == 5'(HOP_LAST));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            early_run   <= 1'b0;
            early_count <= '0;
            late_run    <= 1'b0;
            late_count  <= '0;
        end else begin
            if (rel_pulse) begin
                early_run   <= 1'b1;
                early_count <= '0;
            end else if (early_done) begin
                early_run   <= 1'b0;
            end else if (early_run) begin
                early_count <= early_count + 5'd1;
            end

            if (early_done) begin
                late_run   <= 1'b1;
                late_count <= '0;
            end else if (late_done) begin
                late_run   <= 1'b0;
            end else if (late_run) begin
                late_count <= late_count + 5'd1;
            end
        end
    end

    // Only the parity of the crossing number selects the bank
    always_ff @(posedge clk) begin
        if (rel_pulse) begin
            early_bank <= rel_crossing[0];
            early_bin  <= rel_vertex_valid ? rel_vertex_bin : 4'd0;
        end
        if (early_done) begin
            late_bank <= early_bank;
            late_bin  <= early_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Write steps
    // ------------------------------------------------------------------------
    logic       write_run;
    logic [4:0] write_step;
    logic [4:0] write_column;
    logic       write_bank;
    logic       write_last;

    assign write_last = write_run & (write_step == 5'(STEP_LAST));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_run    <= 1'b0;
            write_step   <= '0;
            write_column <= 5'b00001;
            write_bank   <= 1'b0;
        end else if (late_done) begin
            write_run    <= 1'b1;
            write_step   <= '0;
            write_column <= 5'b00001;
            write_bank   <= late_bank;
        end else if (write_last) begin
            write_run    <= 1'b0;
        end else if (write_run) begin
            write_step   <= write_step + 5'd1;
            write_column <= {write_column[3:0], write_column[4]};
        end
    end

    // ------------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------------
    // The registers keep tower order and take the lanes every cycle. Step i
    // of tower t goes to SRAM (t mod 4 + i) mod 4, north tower t in the low
    // half and south tower t+4 in the high half of the same word.
    logic [31:0] lane_word [8];

    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            if (fit_valid[t]) begin
                lane_word[t] <= {fit_time[16*t +: 16], fit_energy[16*t +: 16]};
            end else begin
                lane_word[t] <= 32'd0;
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [1:0] u;
            u                       = 2'(s) - write_step[1:0];
            map_wdata[64*s +: 64] = {lane_word[4+int'(u)], lane_word[int'(u)]};
        end
    end

    assign map_wen   = {4{write_run}};
    assign map_waddr = {4{write_bank, write_step}};

    // ------------------------------------------------------------------------
    // Stream for the seed finder and the cluster
    // ------------------------------------------------------------------------
    always_comb begin
        for (int t = 0; t < 8; t++) begin
            stream_energy[16*t +: 16] = lane_word[t][15:0];
        end
    end

    assign stream_valid  = write_run;
    assign stream_step   = write_step;
    assign stream_column = write_column;
    assign stream_cross  = write_run & (write_step < 5'd5);
    assign stream_bank   = write_bank;

    // Step 0 is compared in the cycle before the threshold register takes
    // the setting, so it uses the setting itself; max(threshold, 1) applies.
    logic [15:0] xing_seed_threshold;
    logic [15:0] step_threshold;

    assign step_threshold   = (write_step == 5'd0) ? cfg_seed_threshold : xing_seed_threshold;
    assign stream_threshold = (step_threshold == 16'd0) ? 16'd1 : step_threshold;

    // ------------------------------------------------------------------------
    // Crossing settings
    // ------------------------------------------------------------------------
    // Thresholds are taken at the edge of the first map write (R+55)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            xing_bin            <= '0;
            xing_seed_threshold <= '0;
            xing_late_threshold <= '0;
        end else begin
            if (late_done) begin
                xing_bin <= late_bin;
            end
            if (write_run & (write_step == 5'd0)) begin
                xing_seed_threshold <= cfg_seed_threshold;
                xing_late_threshold <= cfg_late_threshold;
            end
        end
    end

endmodule
