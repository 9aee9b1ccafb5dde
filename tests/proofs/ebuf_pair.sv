// ----------------------------------------------------------------------------
// ebuf_pair.sv : two buffers whose data differ only when not written
// ----------------------------------------------------------------------------
module ebuf_pair
    import ctt_pkg::*;
(
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_flush,
    input  logic        write_enable,
    input  logic [33:0] data_a,
    input  logic [33:0] data_b,
    input  logic        read_clk,
    input  logic        read_clear,
    input  logic        pop,
    input  logic        scan_en
);

    logic        empty_a,         empty_b;
    logic [32:0] word_a,          word_b;
    logic        lap_a,           lap_b;
    logic        present_a,       present_b;
    logic        overwritten_a,   overwritten_b;
    logic        valid_a,         valid_b;
    logic [11:0] crossing_a,      crossing_b;

    lane_ebuf u_a (
        .write_clk        (write_clk),
        .write_rst_n      (write_rst_n),
        .write_flush      (write_flush),
        .write_enable     (write_enable),
        .write_data       (data_a),
        .read_clk         (read_clk),
        .read_clear       (read_clear),
        .pop              (pop),
        .empty            (empty_a),
        .read_word        (word_a),
        .lap_mismatch     (lap_a),
        .head_present     (present_a),
        .head_overwritten (overwritten_a),
        .head_valid       (valid_a),
        .head_crossing    (crossing_a),
        .scan_en          (scan_en)
    );

    lane_ebuf u_b (
        .write_clk        (write_clk),
        .write_rst_n      (write_rst_n),
        .write_flush      (write_flush),
        .write_enable     (write_enable),
        .write_data       (data_b),
        .read_clk         (read_clk),
        .read_clear       (read_clear),
        .pop              (pop),
        .empty            (empty_b),
        .read_word        (word_b),
        .lap_mismatch     (lap_b),
        .head_present     (present_b),
        .head_overwritten (overwritten_b),
        .head_valid       (valid_b),
        .head_crossing    (crossing_b),
        .scan_en          (scan_en)
    );

    // Inputs
    always_comb begin
        assume (!write_enable || data_a == data_b);
`ifdef FUNCTIONAL_MODE
        assume (!scan_en);
`endif
    end

    // Ports, and the state behind them as the induction step needs it
    always_comb begin
        assert ({empty_a, word_a, lap_a, present_a, overwritten_a, valid_a, crossing_a}
             == {empty_b, word_b, lap_b, present_b, overwritten_b, valid_b, crossing_b});
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
            assert (u_a.storage[i] == u_b.storage[i]);
        end
        assert (u_a.write_pointer_q == u_b.write_pointer_q);
        assert (u_a.write_gray_q == u_b.write_gray_q);
        assert (u_a.read_pointer_q == u_b.read_pointer_q);
        assert (u_a.write_gray_sync == u_b.write_gray_sync);
        assert (u_a.u_write_pointer_sync.stage1_q == u_b.u_write_pointer_sync.stage1_q);
        assert ({u_a.head_present, u_a.head_overwritten, u_a.head_valid, u_a.head_crossing}
             == {u_b.head_present, u_b.head_overwritten, u_b.head_valid, u_b.head_crossing});
    end

endmodule
