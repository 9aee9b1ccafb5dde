# ----------------------------------------------------------------------------
# post_global_place_skip_io.tcl : lane scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../scan_stitch.tcl

# Core tree first, so that every chain starts on it and only one passes to
# the rx tree
set lane_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend lane_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $lane_chains {core_clk u_rx_clk_mux} DLLx1_ASAP7_75t_R 5.0
global_connect
