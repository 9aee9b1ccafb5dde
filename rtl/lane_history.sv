// ----------------------------------------------------------------------------
// lane_history.sv : sample history and crystal window
// ----------------------------------------------------------------------------
module lane_history
    import ctt_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     shift,
    input  logic                     in_good,
    input  logic [16*CRYSTALS-1:0]   in_samples,
    input  logic [4:0]               crystal,
    output logic [16*SAMPLES-1:0]    window,
    output logic                     window_valid,
    input  logic                     scan_en
);

    logic [16*CRYSTALS-1:0] slot_q [SAMPLES];
    logic [SAMPLES-1:0]     valid_q;

    // ------------------------------------------------------------------------
    // Slot valid bits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else if (shift) begin
            valid_q <= {valid_q[SAMPLES-2:0], in_good};
        end
    end

    // ------------------------------------------------------------------------
    // Slots, one clock gate each
    // ------------------------------------------------------------------------
    for (genvar s = 0; s < SAMPLES; s++) begin : g_slot
        logic                   slot_clk;
        logic [16*CRYSTALS-1:0] samples_q;

        ctt_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (shift),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        if (s == 0) begin : g_newest
            always_ff @(posedge slot_clk) begin
                samples_q <= in_good ? in_samples : '0;
            end
        end else begin : g_older
            always_ff @(posedge slot_clk) begin
                samples_q <= slot_q[s-1];
            end
        end

        assign slot_q[s] = samples_q;

        // Crystal window
        always_comb begin
            window[16*s +: 16] = '0;
            for (int c = 0; c < CRYSTALS; c++) begin
                window[16*s +: 16] = window[16*s +: 16] | ((crystal == 5'(c)) ? slot_q[s][16*c +: 16] : 16'd0);
            end
        end
    end

    assign window_valid = &valid_q;

endmodule
