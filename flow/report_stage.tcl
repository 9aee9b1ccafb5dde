# ----------------------------------------------------------------------------
# report_stage.tcl : timing and area of a placed stage
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

# ============================================================================
# Timing
# ============================================================================
set summary [open $reports/$::env(REPORT_STAGE)_timing.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $summary [format "%-10s wns %9.1f ps  tns %12.1f ps  hold wns %8.1f ps" $name \
        [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    break
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$::env(REPORT_STAGE)_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/$::env(REPORT_STAGE)_hold_paths.txt
report_tns -digits 1 > $reports/$::env(REPORT_STAGE)_tns.txt
report_wns -digits 1 >> $reports/$::env(REPORT_STAGE)_tns.txt
check_setup -verbose > $reports/$::env(REPORT_STAGE)_check_setup.txt

# Worst path of each group, by the clock that captures it
set out [open $reports/$::env(REPORT_STAGE)_groups.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    puts $out [format "%-24s %9.1f ps  %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $out

# Paths between two clocks that no bound of the constraints covers
set out [open $reports/$::env(REPORT_STAGE)_crossings.txt w]
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        with_output_to_variable text [list report_checks -path_delay max -from $launch \
            -to $capture -group_path_count 1000 -endpoint_path_count 1]
        set groups [regexp -all -inline -line {^Path Group: (.*)$} $text]
        set bounded 0
        set open_paths {}
        foreach {line group} $groups {
            if {$group eq "path delay" || $group eq "asynchronous"} {
                incr bounded
            } else {
                lappend open_paths $group
            }
        }
        if {[llength $groups]} {
            puts $out [format "%-10s -> %-10s path groups bounded %d, open %d %s" [get_name $launch] \
                [get_name $capture] $bounded [llength $open_paths] [lsort -unique $open_paths]]
        }
    }
}
close $out

# ============================================================================
# Area
# ============================================================================
report_design_area > $reports/$::env(REPORT_STAGE)_area.txt
report_cell_usage -verbose >> $reports/$::env(REPORT_STAGE)_area.txt
