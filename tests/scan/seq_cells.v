// ----------------------------------------------------------------------------
// seq_cells.v : two-state models of the kit's sequential cells
// ----------------------------------------------------------------------------
// The kit's sequential models are built on edge-sensitive UDP tables and on
// the delayed pins of $setuphold. Verilator takes both as combinational, so
// its flops pass D straight through. These models replace the kit's
// sequential file there and keep its functions.

// ============================================================================
// Cell shapes
// ============================================================================
`define CTT_DFFHQN(name) \
module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(posedge CLK) QN <= ~D; \
endmodule

`define CTT_DFFASRHQN(name) \
module name (QN, D, RESETN, SETN, CLK); \
    output reg QN; \
    input D, RESETN, SETN, CLK; \
    always @(posedge CLK or negedge RESETN or negedge SETN) begin \
        if (!SETN) QN <= 1'b0; \
        else if (!RESETN) QN <= 1'b1; \
        else QN <= ~D; \
    end \
endmodule

`define CTT_SDFH(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CTT_DLL(name) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always_latch if (!CLK) Q = D; \
endmodule

`define CTT_DHL(name) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always_latch if (CLK) Q = D; \
endmodule

`define CTT_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg open; \
    always_latch if (!CLK) open = ENA | SE; \
    assign GCLK = CLK & open; \
endmodule

// ============================================================================
// Cells of both thresholds
// ============================================================================
`CTT_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`CTT_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`CTT_DFFHQN(DFFHQNx3_ASAP7_75t_R)
`CTT_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`CTT_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`CTT_DFFHQN(DFFHQNx3_ASAP7_75t_L)

`CTT_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_R)
`CTT_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_L)

`CTT_SDFH(SDFHx1_ASAP7_75t_R)
`CTT_SDFH(SDFHx2_ASAP7_75t_R)
`CTT_SDFH(SDFHx3_ASAP7_75t_R)
`CTT_SDFH(SDFHx4_ASAP7_75t_R)
`CTT_SDFH(SDFHx1_ASAP7_75t_L)
`CTT_SDFH(SDFHx2_ASAP7_75t_L)
`CTT_SDFH(SDFHx3_ASAP7_75t_L)
`CTT_SDFH(SDFHx4_ASAP7_75t_L)

`CTT_DLL(DLLx1_ASAP7_75t_R)
`CTT_DLL(DLLx2_ASAP7_75t_R)
`CTT_DLL(DLLx3_ASAP7_75t_R)
`CTT_DLL(DLLx1_ASAP7_75t_L)
`CTT_DLL(DLLx2_ASAP7_75t_L)
`CTT_DLL(DLLx3_ASAP7_75t_L)

`CTT_DHL(DHLx1_ASAP7_75t_R)
`CTT_DHL(DHLx2_ASAP7_75t_R)
`CTT_DHL(DHLx3_ASAP7_75t_R)
`CTT_DHL(DHLx1_ASAP7_75t_L)
`CTT_DHL(DHLx2_ASAP7_75t_L)
`CTT_DHL(DHLx3_ASAP7_75t_L)

`CTT_ICG(ICGx1_ASAP7_75t_R)
`CTT_ICG(ICGx2_ASAP7_75t_R)
`CTT_ICG(ICGx3_ASAP7_75t_R)
`CTT_ICG(ICGx1_ASAP7_75t_L)
`CTT_ICG(ICGx2_ASAP7_75t_L)
`CTT_ICG(ICGx3_ASAP7_75t_L)
