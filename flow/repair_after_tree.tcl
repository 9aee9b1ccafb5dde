# ----------------------------------------------------------------------------
# repair_after_tree.tcl : timing repair behind the clock tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design_helper

# A level may leave hold to the repair after global routing, where the slew
# buffers that repair puts on long nets are already in. Padded here, paths
# into those nets were left with hold cells that they no longer needed.
if {[info exists ::env(HOLD_AFTER_GLOBAL_ROUTE)] && $::env(HOLD_AFTER_GLOBAL_ROUTE)} {
    repair_timing_helper -setup
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
