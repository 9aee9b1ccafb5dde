// ----------------------------------------------------------------------------
// ctt_pkg.sv : shared sizes and constants
// ----------------------------------------------------------------------------
package ctt_pkg;

    // Fit window and calibration row
    localparam int SAMPLES = 5;
    localparam int CAL_W   = 32 * SAMPLES + 28;

    // Crossing timing
    localparam int CROSSING_CYCLES = 28;
    localparam int ORBIT_CROSSINGS = 3564;

    // Link frame
    localparam logic [15:0] SYNC_WORD   = 16'hA5C3;
    localparam int          FRAME_WORDS = 16;
    localparam int          CRYSTALS    = 25;

    // Elastic buffer
    localparam int BUFFER_DEPTH = 32;
    localparam int ENTRY_W      = 35;

endpackage
