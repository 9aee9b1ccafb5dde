# ----------------------------------------------------------------------------
# post_global_place_skip_io.tcl : block scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../scan_stitch.tcl

# Chains 32 to 35 are the block's own. Core tree first, so that every chain
# starts on it
set block_chains {}
for {set chain 32} {$chain < 36} {incr chain} {
    lappend block_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $block_chains {u_core_clk_mux u_pclk_mux} DLLx1_ASAP7_75t_R 5.0
global_connect
