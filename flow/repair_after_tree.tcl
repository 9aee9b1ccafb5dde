# ----------------------------------------------------------------------------
# repair_after_tree.tcl : timing repair behind the clock tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
