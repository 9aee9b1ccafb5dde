# ----------------------------------------------------------------------------
# ctt_top_routed_eco.tcl : timing ECO on the routed top
# ----------------------------------------------------------------------------
# Extracted wires read slower than the global route's estimate on the long
# calibration nets to the outer SRAMs. The routed layout is repaired on its
# own extraction, with late long nets moved to faster layers first, then
# routed and extracted again; rounds that lose are undone. Hold is padded
# only where it misses the margin, as after global routing.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args [list -hold_missed_only]
report_worst_slack -max
report_worst_slack -min
