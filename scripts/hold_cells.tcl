# ----------------------------------------------------------------------------
# hold_cells.tcl : delay of every hold cell at one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

set output [::timing::setting HOLD_DELAYS]

# Properties come in the timer's user units
proc ps {value} {
    expr {[sta::time_ui_sta $value] * 1e12}
}

# Mean of the early rise and fall delays over the edges between two pins
proc early_delay {from to} {
    set delays {}
    foreach edge [get_timing_edges -from $from -to $to] {
        foreach property {delay_min_rise delay_min_fall} {
            set value [get_property $edge $property]
            if {$value ne "" && $value < 1e10} {
                lappend delays $value
            }
        }
    }
    if {![llength $delays]} {
        return ""
    }
    expr {[ps [tcl::mathop::+ {*}$delays]] / [llength $delays]}
}

# ============================================================================
# Cell and output wire delays
# ============================================================================
# Delays come from the timer's delay calculation on the extracted parasitics,
# without the derates, which only the path reports apply. The hold repair
# names its buffers hold<N>.
report_worst_slack -min -digits 1

set file [open $output.part w]
puts $file "# instance cell delay_ps wire_ps corner $::timing::corner"
set count 0
set missing {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^hold\d+$} $name]} {
        continue
    }
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend missing $name
        continue
    }
    set delay [early_delay $inputs $outputs]
    if {$delay eq ""} {
        lappend missing $name
        continue
    }
    set wire 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
        set load_delay [early_delay $outputs $load]
        if {$load_delay ne "" && $load_delay > $wire} {
            set wire $load_delay
        }
    }
    puts $file [format "%s %s %.2f %.2f" $name [get_property $cell ref_name] $delay $wire]
    incr count
}
close $file
file rename -force $output.part $output

::timing::result [expr {$count > 0 && ![llength $missing]}] "hold cell delays" \
    [format "%d cells written to %s, %d without a delay %s" $count $output [llength $missing] [lrange $missing 0 4]]
puts [format "Run time %.0f s" [expr {([clock milliseconds] - $::timing::started) / 1000.0}]]
::timing::finish
