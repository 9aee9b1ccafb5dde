// ----------------------------------------------------------------------------
// nr_recip.sv : normalised Newton-Raphson reciprocal
// ----------------------------------------------------------------------------
module nr_recip #(
    parameter int WIDTH = 35
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_value,
    output logic             out_valid,
    output logic [16:0]      out_y,
    output logic [5:0]       out_p
);

    // Latency 12 cycles: in_value in cycle n gives out_y in cycle n + 12
    localparam int LATENCY = 12;

    localparam int ITERATIONS = 2;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------
    logic [LATENCY-1:0] valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[LATENCY-2:0], in_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: leading one
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] lead_onehot;
    logic [5:0]       lead_position;
    logic [WIDTH-1:0] value_q;
    logic [5:0]       position_q;

    always_comb begin
        for (int i = 0; i < WIDTH; i++) begin
            lead_onehot[i] = in_value[i] & ~|(in_value >> (i + 1));
        end
    end

    always_comb begin
        lead_position = '0;
        for (int i = 0; i < WIDTH; i++) begin
            lead_position = lead_position | (lead_onehot[i] ? 6'(i) : 6'd0);
        end
    end

    always_ff @(posedge clk) begin
        value_q    <= in_value;
        position_q <= lead_position;
    end

    // ------------------------------------------------------------------------
    // Stage 2: normalise and seed
    // ------------------------------------------------------------------------
    logic [15:0] mantissa;
    logic [16:0] seed;

    assign mantissa = 16'({value_q, 15'd0} >> position_q);

    // SEED[s] = (2^22 / (33 + 2s) + 1) >> 1, reciprocal of each interval's centre
    always_comb begin
        case (mantissa[14:11])
            4'd0:    seed = 17'd63550;
            4'd1:    seed = 17'd59919;
            4'd2:    seed = 17'd56680;
            4'd3:    seed = 17'd53773;
            4'd4:    seed = 17'd51150;
            4'd5:    seed = 17'd48771;
            4'd6:    seed = 17'd46603;
            4'd7:    seed = 17'd44620;
            4'd8:    seed = 17'd42799;
            4'd9:    seed = 17'd41121;
            4'd10:   seed = 17'd39569;
            4'd11:   seed = 17'd38130;
            4'd12:   seed = 17'd36792;
            4'd13:   seed = 17'd35545;
            4'd14:   seed = 17'd34380;
            default: seed = 17'd33288;
        endcase
    end

    logic [15:0] start_mantissa_q;
    logic [16:0] start_y_q;
    logic [5:0]  start_position_q;

    always_ff @(posedge clk) begin
        start_mantissa_q <= mantissa;
        start_y_q        <= seed;
        start_position_q <= position_q;
    end

    // ------------------------------------------------------------------------
    // Iterations, five stages each
    // ------------------------------------------------------------------------
    logic [15:0] iter_mantissa [ITERATIONS+1];
    logic [16:0] iter_y        [ITERATIONS+1];
    logic [5:0]  iter_position [ITERATIONS+1];

    assign iter_mantissa[0] = start_mantissa_q;
    assign iter_y[0]        = start_y_q;
    assign iter_position[0] = start_position_q;

    for (genvar n = 0; n < ITERATIONS; n++) begin : g_iteration

        // e partial products on six-bit slices of y
        logic [21:0] error_low_q;
        logic [21:0] error_middle_q;
        logic [20:0] error_high_q;
        logic [15:0] mantissa_1_q;
        logic [16:0] y_1_q;
        logic [5:0]  position_1_q;

        always_ff @(posedge clk) begin
            error_low_q    <= 22'(iter_mantissa[n]) * 22'(iter_y[n][5:0]);
            error_middle_q <= 22'(iter_mantissa[n]) * 22'(iter_y[n][11:6]);
            error_high_q   <= 21'(iter_mantissa[n]) * 21'(iter_y[n][16:12]);
            mantissa_1_q   <= iter_mantissa[n];
            y_1_q        <= iter_y[n];
            position_1_q <= iter_position[n];
        end

        // e = (m * y) >> 15
        logic [17:0] error_value;
        logic [17:0] error_q;
        logic [15:0] mantissa_2_q;
        logic [16:0] y_2_q;
        logic [5:0]  position_2_q;

        assign error_value = 18'(({error_high_q, 12'd0} + {5'd0, error_middle_q, 6'd0} + {11'd0, error_low_q}) >> 15);

        always_ff @(posedge clk) begin
            error_q      <= error_value;
            mantissa_2_q <= mantissa_1_q;
            y_2_q        <= y_1_q;
            position_2_q <= position_1_q;
        end

        // r = 2^17 - e, zero when e exceeds 2^17
        logic        error_over;
        logic [17:0] residue;
        logic [17:0] residue_q;
        logic [15:0] mantissa_3_q;
        logic [16:0] y_3_q;
        logic [5:0]  position_3_q;

        assign error_over = error_q[17] & (|error_q[16:0]);
        assign residue    = error_over ? 18'd0 : 18'h20000 - error_q;

        always_ff @(posedge clk) begin
            residue_q    <= residue;
            mantissa_3_q <= mantissa_2_q;
            y_3_q        <= y_2_q;
            position_3_q <= position_2_q;
        end

        // y * r partial products on six-bit slices of r
        logic [22:0] update_low_q;
        logic [22:0] update_middle_q;
        logic [22:0] update_high_q;
        logic [15:0] mantissa_4_q;
        logic [5:0]  position_4_q;

        always_ff @(posedge clk) begin
            update_low_q    <= 23'(y_3_q) * 23'(residue_q[5:0]);
            update_middle_q <= 23'(y_3_q) * 23'(residue_q[11:6]);
            update_high_q   <= 23'(y_3_q) * 23'(residue_q[17:12]);
            mantissa_4_q    <= mantissa_3_q;
            position_4_q    <= position_3_q;
        end

        // y = min((y * r) >> 16, 2^17 - 1)
        logic [18:0] update_value;
        logic [16:0] y_next;
        logic [16:0] y_5_q;
        logic [15:0] mantissa_5_q;
        logic [5:0]  position_5_q;

        assign update_value = 19'(({update_high_q, 12'd0} + {6'd0, update_middle_q, 6'd0} + {12'd0, update_low_q}) >> 16);
        assign y_next       = (|update_value[18:17]) ? 17'h1FFFF : update_value[16:0];

        always_ff @(posedge clk) begin
            y_5_q        <= y_next;
            mantissa_5_q <= mantissa_4_q;
            position_5_q <= position_4_q;
        end

        assign iter_mantissa[n+1] = mantissa_5_q;
        assign iter_y[n+1]        = y_5_q;
        assign iter_position[n+1] = position_5_q;

    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    assign out_valid = valid_q[LATENCY-1];
    assign out_y     = iter_y[ITERATIONS];
    assign out_p     = iter_position[ITERATIONS];

endmodule
