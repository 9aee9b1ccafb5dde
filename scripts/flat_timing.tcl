# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the hierarchy
# ----------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

set reports [::timing::setting TIMING_REPORTS]

# Tighter hold, only to see the script fail
if {[info exists ::env(TIMING_HOLD_UNCERTAINTY_PS)] && $::env(TIMING_HOLD_UNCERTAINTY_PS) ne ""} {
    set_clock_uncertainty -hold $::env(TIMING_HOLD_UNCERTAINTY_PS) [all_clocks]
    puts "Hold uncertainty set to $::env(TIMING_HOLD_UNCERTAINTY_PS) ps on every clock"
}

# ============================================================================
# Constrained endpoints
# ============================================================================
with_output_to_variable setup_text {check_setup -verbose}
set file [open $reports.check_setup.rpt w]
puts $file $setup_text
close $file

set unconstrained 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> count]} {
    set unconstrained $count
}
::timing::result [expr {$unconstrained == 0}] "unconstrained endpoints" \
    "$unconstrained, listed in [file tail $reports].check_setup.rpt"

# The other warnings are shown, not judged
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: (.*)$} $line -> text] && ![string match *unconstrained* $text]} {
        puts "Note check_setup: $text"
    }
}

# ============================================================================
# Slack by capture clock
# ============================================================================
# Every check of the side counts: setup or hold, recovery or removal, gated
# clocks and the crossings' path delays, grouped by the capturing clock.
proc slack_by_clock {side} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint] {
        set clock [$end target_clk]
        set name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $found $name]} {
            dict set found $name [list $slack 0.0 0 [get_full_name [$end pin]]]
        }
        if {$slack < 0} {
            lassign [dict get $found $name] worst total failing pin
            dict set found $name [list $worst [expr {$total + $slack}] [incr failing] $pin]
        }
    }
    return $found
}

foreach {side check} {max setup min hold} {
    set by_clock [slack_by_clock $side]
    if {[dict size $by_clock] == 0} {
        ::timing::result 0 "$check paths" "no timed path"
    }
    dict for {clock figures} $by_clock {
        lassign $figures worst total failing pin
        ::timing::result [expr {$worst >= 0}] "$check $clock" \
            [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst at %s" $worst $total $failing $pin]
    }
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 > $reports.$check.rpt
}

puts [format "Run time %.0f s" [expr {([clock milliseconds] - $::timing::started) / 1000.0}]]
::timing::finish
