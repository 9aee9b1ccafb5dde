# ----------------------------------------------------------------------------
# pins.tcl : lane pin sides
# ----------------------------------------------------------------------------
# The outer edge is north in the R0 orientation, the inner edge south.
set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2.0}]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}

# ============================================================================
# Outer edge: link
# ============================================================================
# The link pins take the middle half of the edge, above the capture
# registers.
set link_from [format %.3f [expr {$width * 0.25}]]
set link_to   [format %.3f [expr {$width * 0.75}]]
set_io_pin_constraint -region top:$link_from-$link_to \
    -pin_names [port_names {rx_clk rx_rst_n rx_valid rx_data[*]}]

# ============================================================================
# Inner edge: core clock and reset at the centre
# ============================================================================
set centre_from [format %.3f [expr {$middle - 4.0}]]
set centre_to   [format %.3f [expr {$middle + 4.0}]]
set_io_pin_constraint -region bottom:$centre_from-$centre_to \
    -pin_names [port_names {core_clk core_rst_n}]

# ============================================================================
# Inner edge: aligner, calibration, fit, status and test
# ============================================================================
set_io_pin_constraint -region bottom:* \
    -pin_names [port_names {aln_* cal_* cfg_* fit_* sts_* scan_*}]
