# ----------------------------------------------------------------------------
# ctt_top.func.sdc : block constraints in functional mode
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [file normalize [info script]]]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 891   [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk$lane -period 1559 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 27  [get_clocks core_clk]
set_clock_uncertainty -setup 47  [get_clocks rx_clk*]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [all_clocks]

# Functional mode: the core and APB clock muxes pass core_clk and pclk, and
# clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low in this mode, so that the hazard-free terms of the
# clock muxes pass the functional clocks alone
set_case_analysis 0 [get_ports scan_clk]

source $constraints_dir/ocv.sdc
source $constraints_dir/macros.sdc
source $constraints_dir/ports.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# rx_clk0 to rx_clk7: links
# ============================================================================
# The PHY launches data on the clock that it forwards, so these budgets
# count from the rx_clk pin and not from the mean register arrival.
for {set lane 0} {$lane < 8} {incr lane} {
    set link_inputs [get_ports [list rx_data$lane\[*\] rx_valid$lane]]
    set_input_delay -clock rx_clk$lane -max 624 $link_inputs
    set_input_delay -clock rx_clk$lane -min 50  $link_inputs
}

# ============================================================================
# core_clk: vertex and candidates
# ============================================================================
set core_reference [at_mean_arrival core_clk]

set vertex_inputs [get_ports {vtx_valid vtx_bc0 vtx_z[*]}]
set_input_delay {*}$core_reference -max 446 $vertex_inputs
set_input_delay {*}$core_reference -min 0   $vertex_inputs

set candidate_outputs [get_ports {cand_frame cand_valid cand_data[*]}]
set_output_delay {*}$core_reference -max 356 $candidate_outputs
set_output_delay {*}$core_reference -min 0   $candidate_outputs

# ============================================================================
# pclk: APB
# ============================================================================
set apb_reference [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0    $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ============================================================================
# Scan paths
# ============================================================================
source $constraints_dir/scan_func.sdc

# The chain ports stand on the west edge and carry nothing in this mode, so
# scan_in gets all but 100 ps of the period to reach the farthest lane.
set_input_delay  {*}$core_reference -max 100 [get_ports scan_in[*]]
set_input_delay  {*}$core_reference -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_reference -max 0 [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out[*]]

# ============================================================================
# Crossings and asynchronous resets
# ============================================================================
source $constraints_dir/ctt_top.crossings.sdc
source $constraints_dir/ctt_top.resets.sdc
