# ----------------------------------------------------------------------------
# hold_missed_only.tcl : hold repair after global routing, misses only
# ----------------------------------------------------------------------------
# Hold repair after global routing pads only the ends that miss the margin.
# By default the repair also keeps slack in hand at ends that meet it, which
# put hold cells on thousands of scan and port paths that sign-off then read
# with 40 to 120 ps to spare.
if {[info commands ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
}
proc ::repair_timing_helper {args} {
    if {"-setup" ni $args} {
        lappend args -hold_missed_only
    }
    ::repair_timing_helper_stock {*}$args
}
