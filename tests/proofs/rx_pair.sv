// ----------------------------------------------------------------------------
// rx_pair.sv : original and mutated receiver on the same link
// ----------------------------------------------------------------------------
module rx_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_in_reset,
    input  logic [31:0] word,
    input  logic        word_valid
);

    localparam logic [1:0] HUNT     = 2'd0;
    localparam logic [1:0] CONFIRM1 = 2'd1;

    logic        enable_gold, enable_gate;
    logic [33:0] data_gold,   data_gate;
    logic        locked_gold, locked_gate;

    lane_rx u_gold (
        .clk           (clk),
        .rst_n         (rst_n),
        .core_in_reset (core_in_reset),
        .word          (word),
        .word_valid    (word_valid),
        .write_enable  (enable_gold),
        .write_data    (data_gold),
        .locked        (locked_gold)
    );

    lane_rx_gate u_gate (
        .clk           (clk),
        .rst_n         (rst_n),
        .core_in_reset (core_in_reset),
        .word          (word),
        .word_valid    (word_valid),
        .write_enable  (enable_gate),
        .write_data    (data_gate),
        .locked        (locked_gate)
    );

    // Ports as the buffer takes them: write_data only with write_enable,
    // or in every cycle, as the entries load it while scan_en is high
    always_comb begin
        assert (locked_gold == locked_gate);
        assert (enable_gold == enable_gate);
`ifdef EVERY_CYCLE
        assert (data_gold == data_gate);
`else
        assert (!enable_gold || data_gold == data_gate);
`endif
    end

    // Induction step: the state differs only in HUNT (position) and up to
    // the end of the first candidate frame (CRC)
    always_comb begin
        assert (u_gold.state_q == u_gate.state_q);
        assert (u_gold.missed_q == u_gate.missed_q);
        assert (u_gold.armed_q == u_gate.armed_q);
        assert (u_gold.locked_q == u_gate.locked_q);
        assert (u_gold.state_q != HUNT || u_gold.position_q == 4'd0);
        assert (u_gold.state_q == HUNT || u_gold.position_q == u_gate.position_q);
        assert (u_gold.state_q == HUNT || u_gold.state_q == CONFIRM1 || u_gold.crc_q == u_gate.crc_q);
    end

endmodule
