# ----------------------------------------------------------------------------
# plan.tcl : sizes and margins of the block floorplan
# ----------------------------------------------------------------------------
array set ::plan {
    aspect       2.15
    margin       2.16
    channel      8.0
    keepout_w    55.0
    keepout_h    50.0
    keepout_gap  3.0
    sram_gap     6.0
}
