// ----------------------------------------------------------------------------
// cells.v : clock gate cell model for the proofs
// ----------------------------------------------------------------------------
// Read with read_verilog -icells, so that formalff -declockgate turns every
// gated register into one with an enable on the ungated clock.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    wire open_q;

    \$_DLATCH_N_ u_latch (
        .E (CLK),
        .D (ENA | SE),
        .Q (open_q)
    );

    assign GCLK = CLK & open_q;

endmodule
