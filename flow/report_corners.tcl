# ----------------------------------------------------------------------------
# report_corners.tcl : slack, clocks and area of a stage by corner
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

set reports $::env(REPORT_DIR)
file mkdir $reports

# ============================================================================
# Parasitics
# ============================================================================
# Routed stages are extracted, and the file is read for each corner, since
# a single read leaves the fast corner a few ps off.
if {[string match 5_route $stage] || [string match 6_* $stage]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $reports/$stage.spef
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        read_spef -corner $corner $reports/$stage.spef
    }
    set parasitics extracted
} elseif {[string match 5_1_* $stage] && [grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# ============================================================================
# Slack by corner
# ============================================================================
set summary [open $reports/${stage}_corners.txt w]
puts $summary "$stage, parasitics from $parasitics"
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach {kind check} {setup max hold min} {
        set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max 0]
        set worst_path [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack]
        set worst [get_property [lindex $worst_path 0] slack]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $summary [format "%-6s %-5s wns %8.1f ps  tns %10.1f ps  failing %d" \
                           $corner $kind $worst $total [llength $paths]]
    }
}
close $summary
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    report_clock_latency -digits 1 -scenes $corner >> $reports/${stage}_corners.txt
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt

# ============================================================================
# Clocks
# ============================================================================
report_clock_skew > $reports/${stage}_clock_skew.txt
report_clock_latency > $reports/${stage}_clock_latency.txt

# ============================================================================
# Area
# ============================================================================
report_design_area > $reports/${stage}_area.txt
report_cell_usage >> $reports/${stage}_area.txt
