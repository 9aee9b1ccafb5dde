# ----------------------------------------------------------------------------
# repair.tcl : timing repair of the new cells of an ECO
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_grt.odb 5_1_grt.sdc

set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# Start cells keep their masters and places
set start {}
foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend start $inst [[$inst getMaster] getName]
        $inst setDoNotTouch 1
    }
}

# Nets away from the new cells are held too. Otherwise setup repair pads
# hold on scan paths elsewhere that already meet it.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set near 0
    foreach iterm [$net getITerms] {
        if {[string match ${prefix}* [[$iterm getInst] getName]]} {
            set near 1
            break
        }
    }
    if {!$near} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "ECO: [llength $held] nets held"

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The finishing round of setup repair may touch the clock tree
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -skip_last_gasp -verbose

foreach {inst master} $start {
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: start cell [$inst getName] changed from $master to [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
}
foreach net $held {
    $net setDoNotTouch 0
}
detailed_placement
foreach {inst master} $start {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_1_grt.odb
