// ----------------------------------------------------------------------------
// lane_fit.sv : pedestal, weighted sums and time ratio
// ----------------------------------------------------------------------------
module lane_fit
    import ctt_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [4:0]            in_crystal,
    input  logic [CAL_W-1:0]      in_row,
    input  logic [16*SAMPLES-1:0] in_window,
    input  logic                  in_window_valid,
    output logic                  fit_valid,
    output logic [4:0]            fit_crystal,
    output logic [15:0]           fit_energy,
    output logic [15:0]           fit_time,
    output logic [3:0]            fit_flags
);

    // Cycle numbers below count from the input register (1) to the result (25)
    localparam int TREE         = 8;
    localparam int SUM_W        = 36;
    localparam int META_W       = 22;
    localparam int META_DEPTH   = 22;
    localparam int ENERGY_DEPTH = 16;
    localparam int B_DEPTH      = 12;

    // ------------------------------------------------------------------------
    // Valid pipeline, cycles 1 to 7 and 20 to 24 around the reciprocal
    // ------------------------------------------------------------------------
    logic       input_valid_q;
    logic [5:0] sum_valid_q;
    logic       recip_valid;
    logic [4:0] time_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
            sum_valid_q   <= '0;
            time_valid_q  <= '0;
        end else begin
            input_valid_q <= in_valid;
            sum_valid_q   <= {sum_valid_q[4:0], input_valid_q};
            time_valid_q  <= {time_valid_q[3:0], recip_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 1: input register
    // ------------------------------------------------------------------------
    logic [15:0] sample_q   [SAMPLES];
    logic [15:0] weight_a_q [SAMPLES];
    logic [15:0] weight_b_q [SAMPLES];
    logic [11:0] pedestal_q;
    logic [15:0] offset_q;
    logic [4:0]  crystal_q;
    logic        window_bad_q;

    always_ff @(posedge clk) begin
        for (int s = 0; s < SAMPLES; s++) begin
            sample_q[s]   <= in_window[16*s +: 16];
            weight_a_q[s] <= in_row[16*s +: 16];
            weight_b_q[s] <= in_row[16*(SAMPLES+s) +: 16];
        end
        pedestal_q   <= in_row[32*SAMPLES +: 12];
        offset_q     <= in_row[32*SAMPLES+12 +: 16];
        crystal_q    <= in_crystal;
        window_bad_q <= ~in_window_valid;
    end

    // ------------------------------------------------------------------------
    // Window flag, crystal and offset delays, cycles 2 to 23
    // ------------------------------------------------------------------------
    logic [META_W-1:0] meta_line_q [META_DEPTH];

    always_ff @(posedge clk) begin
        meta_line_q[0] <= {window_bad_q, crystal_q, offset_q};
        for (int k = 1; k < META_DEPTH; k++) begin
            meta_line_q[k] <= meta_line_q[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 2: x = d - pedestal
    // ------------------------------------------------------------------------
    logic signed [16:0] x_q        [SAMPLES];
    logic signed [15:0] weight_a2_q [SAMPLES];
    logic signed [15:0] weight_b2_q [SAMPLES];

    always_ff @(posedge clk) begin
        for (int s = 0; s < SAMPLES; s++) begin
            x_q[s]         <= $signed({1'b0, sample_q[s]}) - $signed({5'd0, pedestal_q});
            weight_a2_q[s] <= $signed(weight_a_q[s]);
            weight_b2_q[s] <= $signed(weight_b_q[s]);
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 3: partial products on six-bit slices of x, the top slice signed
    // ------------------------------------------------------------------------
    logic signed [21:0] a_low_q    [SAMPLES];
    logic signed [21:0] a_middle_q [SAMPLES];
    logic signed [20:0] a_high_q   [SAMPLES];
    logic signed [21:0] b_low_q    [SAMPLES];
    logic signed [21:0] b_middle_q [SAMPLES];
    logic signed [20:0] b_high_q   [SAMPLES];

    always_ff @(posedge clk) begin
        for (int s = 0; s < SAMPLES; s++) begin
            a_low_q[s]    <= 22'(weight_a2_q[s]) * 22'($signed({1'b0, x_q[s][5:0]}));
            a_middle_q[s] <= 22'(weight_a2_q[s]) * 22'($signed({1'b0, x_q[s][11:6]}));
            a_high_q[s]   <= 21'(weight_a2_q[s]) * 21'($signed(x_q[s][16:12]));
            b_low_q[s]    <= 22'(weight_b2_q[s]) * 22'($signed({1'b0, x_q[s][5:0]}));
            b_middle_q[s] <= 22'(weight_b2_q[s]) * 22'($signed({1'b0, x_q[s][11:6]}));
            b_high_q[s]   <= 21'(weight_b2_q[s]) * 21'($signed(x_q[s][16:12]));
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 4: products
    // ------------------------------------------------------------------------
    logic signed [SUM_W-1:0] a_term_q [TREE];
    logic signed [SUM_W-1:0] b_term_q [TREE];

    always_ff @(posedge clk) begin
        for (int s = 0; s < TREE; s++) begin
            if (s < SAMPLES) begin
                a_term_q[s] <= SUM_W'($signed({a_high_q[s], 12'd0})) + SUM_W'($signed({a_middle_q[s], 6'd0})) + SUM_W'(a_low_q[s]);
                b_term_q[s] <= SUM_W'($signed({b_high_q[s], 12'd0})) + SUM_W'($signed({b_middle_q[s], 6'd0})) + SUM_W'(b_low_q[s]);
            end else begin
                a_term_q[s] <= '0;
                b_term_q[s] <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycles 5 to 7: adder trees
    // ------------------------------------------------------------------------
    logic signed [SUM_W-1:0] a_pair_q [TREE/2];
    logic signed [SUM_W-1:0] b_pair_q [TREE/2];
    logic signed [SUM_W-1:0] a_quad_q [TREE/4];
    logic signed [SUM_W-1:0] b_quad_q [TREE/4];
    logic signed [SUM_W-1:0] a_sum_q;
    logic signed [SUM_W-1:0] b_sum_q;

    always_ff @(posedge clk) begin
        for (int k = 0; k < TREE/2; k++) begin
            a_pair_q[k] <= a_term_q[2*k] + a_term_q[2*k+1];
            b_pair_q[k] <= b_term_q[2*k] + b_term_q[2*k+1];
        end
        for (int k = 0; k < TREE/4; k++) begin
            a_quad_q[k] <= a_pair_q[2*k] + a_pair_q[2*k+1];
            b_quad_q[k] <= b_pair_q[2*k] + b_pair_q[2*k+1];
        end
        a_sum_q <= a_quad_q[0] + a_quad_q[1];
        b_sum_q <= b_quad_q[0] + b_quad_q[1];
    end

    // ------------------------------------------------------------------------
    // Cycle 8: energy and amplitude flags
    // ------------------------------------------------------------------------
    logic        amplitude_small;
    logic        energy_over;
    logic [17:0] energy_line_q [ENERGY_DEPTH];

    assign amplitude_small       = (a_sum_q < 36'sd4096);
    assign energy_over = |a_sum_q[SUM_W-2:28];

    always_ff @(posedge clk) begin
        energy_line_q[0] <= {amplitude_small, energy_over, energy_over ? 16'hFFFF : a_sum_q[27:12]};
        for (int k = 1; k < ENERGY_DEPTH; k++) begin
            energy_line_q[k] <= energy_line_q[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Cycles 8 to 19: reciprocal of A, B held alongside
    // ------------------------------------------------------------------------
    logic [16:0]      recip_y;
    logic [5:0]       recip_p;
    logic [SUM_W-1:0] b_line_q [B_DEPTH];

    nr_recip #(
        .WIDTH (35)
    ) u_recip (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (sum_valid_q[5]),
        .in_value  (a_sum_q[34:0]),
        .out_valid (recip_valid),
        .out_y     (recip_y),
        .out_p     (recip_p)
    );

    always_ff @(posedge clk) begin
        b_line_q[0] <= b_sum_q;
        for (int k = 1; k < B_DEPTH; k++) begin
            b_line_q[k] <= b_line_q[k-1];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 20: partial products of B * y2 on six-bit slices of y2
    // ------------------------------------------------------------------------
    logic signed [42:0] time_low_q;
    logic signed [42:0] time_middle_q;
    logic signed [41:0] time_high_q;
    logic [5:0]         time_shift_q;

    always_ff @(posedge clk) begin
        time_low_q    <= 43'($signed(b_line_q[B_DEPTH-1])) * 43'($signed({1'b0, recip_y[5:0]}));
        time_middle_q <= 43'($signed(b_line_q[B_DEPTH-1])) * 43'($signed({1'b0, recip_y[11:6]}));
        time_high_q   <= 42'($signed(b_line_q[B_DEPTH-1])) * 42'($signed({1'b0, recip_y[16:12]}));
        time_shift_q  <= recip_p + 6'd8;
    end

    // ------------------------------------------------------------------------
    // Cycle 21: product
    // ------------------------------------------------------------------------
    logic signed [53:0] time_product_q;
    logic [5:0]         time_shift2_q;

    always_ff @(posedge clk) begin
        time_product_q <= 54'($signed({time_high_q, 12'd0})) + 54'($signed({time_middle_q, 6'd0})) + 54'(time_low_q);
        time_shift2_q  <= time_shift_q;
    end

    // ------------------------------------------------------------------------
    // Cycle 22: quotient, floor by arithmetic shift
    // ------------------------------------------------------------------------
    logic signed [33:0] quotient_q;

    always_ff @(posedge clk) begin
        quotient_q <= 34'(time_product_q >>> time_shift2_q);
    end

    // ------------------------------------------------------------------------
    // Cycle 23: offset
    // ------------------------------------------------------------------------
    logic signed [34:0] time_raw_q;
    logic [15:0]        offset;

    assign offset = meta_line_q[20][15:0];

    always_ff @(posedge clk) begin
        time_raw_q <= 35'(quotient_q) + 35'($signed(offset));
    end

    // ------------------------------------------------------------------------
    // Cycle 24: saturation and flags
    // ------------------------------------------------------------------------
    logic        time_high_over;
    logic        time_low_over;
    logic [15:0] time_clamped;
    logic        window_bad;
    logic [4:0]  crystal;
    logic        energy_small;
    logic        energy_saturated;
    logic [15:0] energy_value;
    logic        result_valid;

    assign time_high_over   = (time_raw_q > 35'sd32767);
    assign time_low_over    = (time_raw_q < -35'sd32768);
    assign time_clamped     = time_high_over ? 16'h7FFF : time_low_over ? 16'h8000 : time_raw_q[15:0];
    assign window_bad       = meta_line_q[META_DEPTH-1][21];
    assign crystal          = meta_line_q[META_DEPTH-1][20:16];
    assign energy_small     = energy_line_q[ENERGY_DEPTH-1][17];
    assign energy_saturated = energy_line_q[ENERGY_DEPTH-1][16];
    assign energy_value     = energy_line_q[ENERGY_DEPTH-1][15:0];
    assign result_valid     = time_valid_q[4];

    logic [4:0]  result_crystal_q;
    logic [15:0] result_energy_q;
    logic [15:0] result_time_q;
    logic [3:0]  result_flags_q;

    always_ff @(posedge clk) begin
        result_crystal_q <= crystal;
        if (window_bad) begin
            result_energy_q <= 16'd0;
            result_time_q   <= 16'd0;
            result_flags_q  <= 4'b0001;
        end else if (energy_small) begin
            result_energy_q <= 16'd0;
            result_time_q   <= 16'd0;
            result_flags_q  <= 4'b0100;
        end else begin
            result_energy_q <= energy_value;
            result_time_q   <= time_clamped;
            result_flags_q  <= {time_high_over | time_low_over, 1'b0, energy_saturated, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 25: result registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fit_valid   <= 1'b0;
            fit_crystal <= '0;
            fit_energy  <= '0;
            fit_time    <= '0;
            fit_flags   <= '0;
        end else begin
            fit_valid   <= result_valid;
            fit_crystal <= result_valid ? result_crystal_q : 5'd0;
            fit_energy  <= result_valid ? result_energy_q : 16'd0;
            fit_time    <= result_valid ? result_time_q : 16'd0;
            fit_flags   <= result_valid ? result_flags_q : 4'd0;
        end
    end

endmodule
