# ----------------------------------------------------------------------------
# ctt_lane.func.sdc : lane constraints in functional mode
# ----------------------------------------------------------------------------
set constraints_dir [file dirname [file normalize [info script]]]

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 891  [get_ports core_clk]
create_clock -name rx_clk   -period 1559 [get_ports rx_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 47 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

# Functional mode: the rx clock mux passes rx_clk and clock gates follow
# their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Driver of a clock net, over any clock buffers
proc clock_source_pin {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell   [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
            return $driver
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "no clock source found behind $pin"
}
set rx_clock_root [clock_source_pin [get_pins u_rx_reset_sync.stage1_q*/CLK]]

# The rx clock mux is built hazard-free, with a term that ORs both clocks,
# so case analysis leaves core_clk an arc through it. core_clk is stopped at
# the mux output, which then carries rx_clk alone, as scan_mode selects.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $rx_clock_root

source $constraints_dir/ocv.sdc
source $constraints_dir/ports.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# rx_clk: link
# ============================================================================
# The PHY launches data on the clock that it forwards, so these budgets
# count from the rx_clk pin and not from the mean register arrival.
set link_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 624 $link_inputs
set_input_delay -clock rx_clk -min 50  $link_inputs

# ============================================================================
# core_clk: aligner, calibration, fit and status
# ============================================================================
set core_inputs [get_ports {core_rst_n aln_start aln_crossing[*] aln_read aln_flush
                            cal_valid cal_crystal[*] cal_row[*] cfg_tower[*]}]
set core_outputs [get_ports {aln_head_valid aln_head_crossing[*] aln_locked aln_aligned
                             aln_fill_error fit_valid fit_crystal[*] fit_energy[*]
                             fit_time[*] fit_flags[*] sts_frame_error sts_crc_error}]
set core_reference [at_mean_arrival core_clk]

# Half of the period on each side of the boundary
set_input_delay  {*}$core_reference -max 446 $core_inputs
set_input_delay  {*}$core_reference -min 0   $core_inputs
set_output_delay {*}$core_reference -max 446 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs

# ============================================================================
# Scan paths
# ============================================================================
source $constraints_dir/scan_func.sdc

# Chain ports, at the budget of the other inner ports
set_input_delay  {*}$core_reference -max 446 [get_ports scan_in[*]]
set_input_delay  {*}$core_reference -min 0   [get_ports scan_in[*]]
set_output_delay {*}$core_reference -max 446 [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0   [get_ports scan_out[*]]

# ============================================================================
# Crossings
# ============================================================================
source $constraints_dir/ctt_lane.crossings.sdc
