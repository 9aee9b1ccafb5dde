// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths and inversions traced from the netlist
    `include "scan_chains.svh"

    localparam int   MARGIN    = 256;
    localparam real  PERIOD_NS = 10.0;
    localparam int   MAX_LENGTH = max_length();
    localparam int   CYCLES    = MAX_LENGTH + MARGIN;

    function automatic int max_length();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        return longest;
    endfunction

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------
    logic              shift_clk = 1'b0;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    // The top's clock muxes hand scan_clk to every register
    ctt_top dut (
        .core_clk   (1'b0),
        .core_rst_n (1'b1),
        .rx_clk0    (1'b0), .rx_clk1 (1'b0), .rx_clk2 (1'b0), .rx_clk3 (1'b0),
        .rx_clk4    (1'b0), .rx_clk5 (1'b0), .rx_clk6 (1'b0), .rx_clk7 (1'b0),
        .rx_rst_n0  (1'b1), .rx_rst_n1 (1'b1), .rx_rst_n2 (1'b1), .rx_rst_n3 (1'b1),
        .rx_rst_n4  (1'b1), .rx_rst_n5 (1'b1), .rx_rst_n6 (1'b1), .rx_rst_n7 (1'b1),
        .rx_data0   ('0), .rx_data1 ('0), .rx_data2 ('0), .rx_data3 ('0),
        .rx_data4   ('0), .rx_data5 ('0), .rx_data6 ('0), .rx_data7 ('0),
        .rx_valid0  (1'b0), .rx_valid1 (1'b0), .rx_valid2 (1'b0), .rx_valid3 (1'b0),
        .rx_valid4  (1'b0), .rx_valid5 (1'b0), .rx_valid6 (1'b0), .rx_valid7 (1'b0),
        .vtx_valid  (1'b0),
        .vtx_bc0    (1'b0),
        .vtx_z      ('0),
        .cand_frame (),
        .cand_valid (),
        .cand_data  (),
        .pclk       (1'b0),
        .presetn    (1'b1),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .paddr      ('0),
        .pwdata     ('0),
        .prdata     (),
        .pready     (),
        .pslverr    (),
        .scan_clk   (shift_clk),
        .scan_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    // The lane's rx clock mux hands its core_clk pin to the rx registers
    ctt_lane dut (
        .rx_clk            (1'b0),
        .rx_rst_n          (1'b1),
        .rx_data           ('0),
        .rx_valid          (1'b0),
        .core_clk          (shift_clk),
        .core_rst_n        (1'b1),
        .aln_start         (1'b0),
        .aln_crossing      ('0),
        .aln_read          (1'b0),
        .aln_flush         (1'b0),
        .aln_head_valid    (),
        .aln_head_crossing (),
        .aln_locked        (),
        .aln_aligned       (),
        .aln_fill_error    (),
        .cal_valid         (1'b0),
        .cal_crystal       ('0),
        .cal_row           ('0),
        .cfg_tower         ('0),
        .fit_valid         (),
        .fit_crystal       (),
        .fit_energy        (),
        .fit_time          (),
        .fit_flags         (),
        .sts_frame_error   (),
        .sts_crc_error     (),
        .scan_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );
`endif

    always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------
    logic [63:0]       state = 64'h9e37_79b9_7f4a_7c15;
    logic [CHAINS-1:0] sent     [CYCLES];
    logic [CHAINS-1:0] received [CYCLES];

    function automatic string sense(bit invert);
        return invert ? "inverting" : "non-inverting";
    endfunction

    function automatic logic [63:0] xorshift(logic [63:0] value);
        value ^= value << 13;
        value ^= value >> 7;
        value ^= value << 17;
        return value;
    endfunction

    function automatic logic [CHAINS-1:0] next_bits();
        logic [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain % 64 == 0) begin
                state = xorshift(state);
            end
            bits[chain] = state[chain % 64];
        end
        return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Length search
    // ------------------------------------------------------------------------
    // The first delay at which every later output equals the input shifted
    // by it, with one fixed inversion, is the chain's length. At least
    // MARGIN bits are compared at every candidate, so random data cannot
    // line up by chance.
    function automatic bit lines_up(int chain, int delay, bit invert);
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if ((received[cycle][chain] ^ invert) != sent[cycle - delay][chain]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int measured_length(int chain, output bit invert);
        for (int delay = 0; delay <= CYCLES - MARGIN; delay++) begin
            invert = received[delay][chain] ^ sent[0][chain];
            if (lines_up(chain, delay, invert)) begin
                return delay;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // Inputs change and outputs are sampled on the falling edge, half a
    // period away from the capturing edge of every flop and latch.
    int seed = 1;
    int failures = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        state ^= 64'(seed);
        $display("scan shift: %0d chains, longest %0d flops, %0d cycles, seed %0d",
                 CHAINS, MAX_LENGTH, CYCLES, seed);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge shift_clk);
            received[cycle] = scan_out;
            sent[cycle]     = next_bits();
            scan_in         = sent[cycle];
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            bit invert;
            int length;
            length = measured_length(chain, invert);
            if (length == CHAIN_LENGTH[chain] && invert == CHAIN_INVERT[chain]) begin
                $display("PASS chain %0d: %0d flops, %s", chain, length, sense(invert));
            end else begin
                failures++;
                if (length < 0) begin
                    $display("FAIL chain %0d: output never follows the input, expected %0d flops %s",
                             chain, CHAIN_LENGTH[chain], sense(CHAIN_INVERT[chain]));
                end else begin
                    $display("FAIL chain %0d: %0d flops %s, expected %0d flops %s", chain, length,
                             sense(invert), CHAIN_LENGTH[chain], sense(CHAIN_INVERT[chain]));
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d of %0d chains", CHAINS, CHAINS);
            $finish;
        end else begin
            $display("SCAN FAIL: %0d of %0d chains failed", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
    end

    // Watchdog
    initial begin
        #(PERIOD_NS * (CYCLES + 100));
        $fatal(1, "SCAN FAIL: watchdog");
    end

endmodule
