# ----------------------------------------------------------------------------
# ctt_top.shift.sdc : block constraints in scan shift mode
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [file normalize [info script]]]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# Shift mode: the core and APB clock muxes and the lanes' rx clock muxes pass
# scan_clk, and scan_en opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low in this mode, so that the hazard-free
# terms of the clock muxes pass scan_clk alone
set_case_analysis 0 [get_ports {core_clk pclk rx_clk*}]

source $constraints_dir/ocv.sdc
source $constraints_dir/macros.sdc
source $constraints_dir/ports.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# scan_clk: scan chains and every other data port
# ============================================================================
set shift_inputs [get_ports {scan_in[*] rx_data*[*] rx_valid* vtx_valid vtx_bc0 vtx_z[*]
                             psel penable pwrite paddr[*] pwdata[*]}]
set shift_outputs [get_ports {scan_out[*] cand_frame cand_valid cand_data[*] prdata[*]
                              pready pslverr}]
set scan_reference [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_reference -max 3000 $shift_inputs
set_input_delay  {*}$scan_reference -min 0    $shift_inputs
set_output_delay {*}$scan_reference -max 3000 $shift_outputs
set_output_delay {*}$scan_reference -min 0    $shift_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
source $constraints_dir/ctt_top.resets.sdc
