// ----------------------------------------------------------------------------
// fit_window.sv : lane fit with unknown window data where invalid
// ----------------------------------------------------------------------------
module fit_window
    import ctt_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  in_valid,
    input  logic [4:0]            in_crystal,
    input  logic [CAL_W-1:0]      in_row,
    input  logic [16*SAMPLES-1:0] in_window,
    input  logic                  in_window_valid
);

    logic [16*SAMPLES-1:0] window;
    logic                  fit_valid;
    logic [4:0]            fit_crystal;
    logic [15:0]           fit_energy;
    logic [15:0]           fit_time;
    logic [3:0]            fit_flags;

    // Window data unknown whenever the window is invalid. The control
    // also leaves bit 0 unknown in a valid window, which must reach the
    // results.
`ifdef UNKNOWN_WHILE_VALID
    assign window = in_window_valid ? {in_window[16*SAMPLES-1:1], 1'bx} : 'x;
`else
    assign window = in_window_valid ? in_window : 'x;
`endif

    lane_fit u_fit (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_crystal      (in_crystal),
        .in_row          (in_row),
        .in_window       (window),
        .in_window_valid (in_window_valid),
        .fit_valid       (fit_valid),
        .fit_crystal     (fit_crystal),
        .fit_energy      (fit_energy),
        .fit_time        (fit_time),
        .fit_flags       (fit_flags)
    );

    // Any unknown result bit makes the parity unknown
    always_comb begin
        assert (^{fit_valid, fit_crystal, fit_energy, fit_time, fit_flags} !== 1'bx);
    end

endmodule
