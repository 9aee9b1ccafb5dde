# ----------------------------------------------------------------------------
# ctt_lane.shift.sdc : lane constraints in scan shift mode
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [file normalize [info script]]]

# ============================================================================
# Clocks
# ============================================================================
# The top drives scan_clk into the lane's core_clk pin in shift mode.
create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# Shift mode: the rx clock mux passes the core_clk pin, so every register
# shifts on scan_clk, and scan_en opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# rx_clk is held low in this mode, so that the hazard-free term of the rx
# clock mux passes the core_clk pin alone
set_case_analysis 0 [get_ports rx_clk]

source $constraints_dir/ocv.sdc
source $constraints_dir/ports.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# scan_clk: scan chains and every other data port
# ============================================================================
set shift_inputs [get_ports {scan_in[*] rx_data[*] rx_valid core_rst_n aln_start
                             aln_crossing[*] aln_read aln_flush cal_valid cal_crystal[*]
                             cal_row[*] cfg_tower[*]}]
set shift_outputs [get_ports {scan_out[*] aln_head_valid aln_head_crossing[*] aln_locked
                              aln_aligned aln_fill_error fit_valid fit_crystal[*]
                              fit_energy[*] fit_time[*] fit_flags[*] sts_frame_error
                              sts_crc_error}]
set scan_reference [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_reference -max 3000 $shift_inputs
set_input_delay  {*}$scan_reference -min 0    $shift_inputs
set_output_delay {*}$scan_reference -max 3000 $shift_outputs
set_output_delay {*}$scan_reference -min 0    $shift_outputs

# ============================================================================
# Asynchronous link reset
# ============================================================================

# rx_rst_n is asserted at any time and released through the reset
# synchronizer, so only its arrival at the synchronizer is bounded.
set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
