# ----------------------------------------------------------------------------
# clock_targets.tcl : clock insertion, skew and Gray bus delays
# ----------------------------------------------------------------------------
source [file dirname [info script]]/timing_session.tcl

proc limit {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? double($::env($name)) : $default}
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Transition at a register's clock pin that launches its output
proc active_transition {vertex} {
    set transition rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $transition
}

# Latest arrival of each clock or of each launching clock at a pin, counted
# from the source edge that causes it. Clock paths and data paths are told
# apart by the tag (index, scene, transition, clock, edge), which marks a
# clock path with "(clock prop)".
proc late_arrivals {vertex transition want_clock_paths} {
    set found {}
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock prop\))?} [$path tag] -> clock mark clock_path]} {
            continue
        }
        if {($clock_path ne "") != $want_clock_paths} {
            continue
        }
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set time [expr {[$path arrival] - [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Clock sinks
# ============================================================================
# Every flop and macro clock pin with the late latency of each clock that
# reaches its active edge. Clock gates drive a clock and are no sinks.
set sink_pins [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_macro]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend sink_pins $pin
        }
    }
}

# Arrivals are searched on demand, so one report sets them up
report_worst_slack -max

set sinks {}
set latency_of {}
set unclocked {}
foreach pin [lsort -unique $sink_pins] {
    if {[drives_clock [$pin instance]]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set arrivals [late_arrivals $vertex [active_transition $vertex] 1]
    if {[dict size $arrivals] == 0} {
        lappend unclocked [get_full_name $pin]
    }
    dict for {clock time} $arrivals {
        dict lappend sinks $clock [list [get_full_name $pin] [ps $time]]
        dict set latency_of [get_full_name $pin] $clock [ps $time]
    }
}
dict for {clock pins} $sinks {
    puts [format "Clock %-10s %6d sinks" $clock [llength $pins]]
}
puts [format "Unclocked %d sinks %s" [llength $unclocked] [lrange $unclocked 0 4]]

# Insertion and skew of one clock over its sinks, after an offset
proc judge_tree {name pins offset insertion_limit skew_limit} {
    if {[llength $pins] == 0} {
        ::timing::result 0 "$name insertion" "no registers found"
        return
    }
    set ranked [lsort -real -index 1 $pins]
    lassign [lindex $ranked 0] early_pin early
    lassign [lindex $ranked end] late_pin late
    set insertion [expr {$late - $offset}]
    set skew [expr {$late - $early}]
    ::timing::result [expr {$insertion <= $insertion_limit}] "$name insertion" \
        [format "%.1f ps, limit %.0f, %d registers, latest %s" $insertion $insertion_limit [llength $pins] $late_pin]
    ::timing::result [expr {$skew <= $skew_limit}] "$name skew" \
        [format "%.1f ps, limit %.0f, earliest %s at %.1f ps" $skew $skew_limit $early_pin [expr {$early - $offset}]]

    # Registers clocked apart on purpose, shown beside the figure
    if {[info exists ::env(TIMING_OFFSET_REGISTERS)] && $::env(TIMING_OFFSET_REGISTERS) ne ""} {
        set rest {}
        foreach item $pins {
            set apart 0
            foreach pattern $::env(TIMING_OFFSET_REGISTERS) {
                if {[string match $pattern [lindex $item 0]]} {
                    set apart 1
                }
            }
            if {!$apart} {
                lappend rest [lindex $item 1]
            }
        }
        if {[llength $rest] && [llength $rest] < [llength $pins]} {
            puts [format "     %s skew without %s: %.1f ps over %d registers, not judged" $name \
                      $::env(TIMING_OFFSET_REGISTERS) [expr {[tcl::mathfunc::max {*}$rest] - [tcl::mathfunc::min {*}$rest]}] \
                      [llength $rest]]
        }
    }
}

# ============================================================================
# core_clk
# ============================================================================
# Counted from the core_clk port, the PLL pin at the top, whose arrival is
# the clock's edge.
set core_sinks [expr {[dict exists $sinks core_clk] ? [dict get $sinks core_clk] : {}}]
judge_tree core_clk $core_sinks 0.0 [limit CORE_INSERTION_PS 600] [limit CORE_SKEW_PS 100]

# ============================================================================
# rx clocks
# ============================================================================
# Counted from each lane's rx_clk pin. At the top the pin is a hierarchical
# pin with no arrival of its own, so the earliest arrival at the lane's first
# cells on that net stands for it, and the wire stub inside the lane from its
# pin to those cells is left out. The lane alone counts from its port.
set lane_module [expr {[info exists ::env(TIMING_LANE)] ? $::env(TIMING_LANE) : "ctt_lane"}]
if {$::env(TIMING_TOP) eq $lane_module} {
    set lanes [list ""]
} else {
    set lanes [lmap cell [get_cells * -filter "ref_name == $lane_module"] { get_full_name $cell }]
}
if {[llength $lanes] == 0} {
    ::timing::result 0 "lanes" "no instance of $lane_module"
}

foreach lane $lanes {
    set rx_clock ""
    set offset 0.0
    if {$lane eq ""} {
        set pin_name rx_clk
        foreach clock [all_clocks] {
            if {"rx_clk" in [lmap source [get_property $clock sources] { get_full_name $source }]} {
                set rx_clock [get_name $clock]
            }
        }
    } else {
        set pin_name $lane/rx_clk
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/rx_clk]] {
            if {[string match $lane/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        set first {}
        foreach pin $loads {
            set vertex [lindex [$pin vertices] 0]
            dict for {clock time} [late_arrivals $vertex rise 1] {
                if {[string match rx_clk* $clock]} {
                    set rx_clock $clock
                    lappend first [ps $time]
                }
            }
        }
        if {[llength $first]} {
            set offset [tcl::mathfunc::min {*}$first]
        }
    }
    if {$rx_clock eq ""} {
        ::timing::result 0 "$pin_name insertion" "no rx clock reaches the pin"
        continue
    }
    set rx_sinks [expr {[dict exists $sinks $rx_clock] ? [dict get $sinks $rx_clock] : {}}]
    judge_tree "$rx_clock from $pin_name" $rx_sinks $offset [limit RX_INSERTION_PS 350] [limit RX_SKEW_PS 80]
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $::latency_of [get_full_name $pin]]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

# ============================================================================
# Gray pointer buses
# ============================================================================
# A bus is the set of Gray pointer registers with one name, each reaching
# the first stage of a two-flop synchronizer. A bit's delay is the latest
# arrival at that stage's data pin counted from the launching clock's edge at
# the clock source, so it holds the launching register's clock insertion,
# its clock-to-output and the wires. That is the time from the edge to the
# bit's change at the synchronizer, which the spread between bits is about.
# The data path alone, as the crossing constraints bound it, is printed too.
set gray_limit   [limit GRAY_BIT_PS 600]
set spread_limit [limit GRAY_SPREAD_PS 100]
set buses {}
foreach cell [get_cells -hierarchical *gray_q*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*/)?([^/]*gray_q)\[(\d+)\]} $name -> lane stem bit]} {
        ::timing::result 0 "Gray register $name" "name has no bit index"
        continue
    }
    set lane [string trimright $lane /]
    set clock_pin [clock_pin_of $cell]
    set ends {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            if {[string match *stage1_q* [get_full_name [$end instance]]]} {
                lappend ends $end
            }
        }
    }
    dict lappend buses [list $lane $stem] [list $bit $cell $clock_pin [lsort -unique $ends]]
}

proc bit_figures {cell launch_pin end} {
    if {$launch_pin eq ""} {
        return [list error "no clock at [get_full_name $cell]"]
    }
    set launch_clock [lindex [dict keys [dict get $::latency_of $launch_pin]] 0]
    set launch_latency [dict get $::latency_of $launch_pin $launch_clock]
    set starts [lsort -unique [lmap pin [get_fanin -to $end -startpoints_only -flat] { get_full_name [$pin instance] }]]
    if {$starts ne [list [get_full_name $cell]]} {
        return [list error "[get_full_name $end] is reached from [llength $starts] startpoints"]
    }
    set capture_pin [clock_pin_of [$end instance]]
    if {$capture_pin eq ""} {
        return [list error "no clock at [get_full_name [$end instance]]"]
    }
    set capture_clock [lindex [dict keys [dict get $::latency_of $capture_pin]] 0]
    set vertex [lindex [$end vertices] 0]
    set delay ""
    foreach transition {rise fall} {
        set arrivals [late_arrivals $vertex $transition 0]
        if {[dict exists $arrivals $launch_clock]} {
            set time [ps [dict get $arrivals $launch_clock]]
            set delay [expr {$delay eq "" ? $time : max($delay, $time)}]
        }
    }
    if {$delay eq ""} {
        return [list error "no arrival of $launch_clock at [get_full_name $end]"]
    }
    list ok $delay [expr {$delay - $launch_latency}] $launch_clock $capture_clock \
        [dict get $::latency_of $capture_pin $capture_clock]
}

set directions {}
dict for {key bits} $buses {
    lassign $key lane stem
    set bus [expr {$lane eq "" ? $stem : "$lane/$stem"}]
    set delays {}
    set capture_clock ""
    set capture_times {}
    set broken {}
    foreach entry [lsort -integer -index 0 $bits] {
        lassign $entry bit cell clock_pin ends
        if {[llength $ends] != 1} {
            lappend broken "bit $bit reaches [llength $ends] first stages"
            continue
        }
        set figures [bit_figures $cell $clock_pin [lindex $ends 0]]
        if {[lindex $figures 0] ne "ok"} {
            lappend broken "bit $bit: [lindex $figures 1]"
            continue
        }
        lassign $figures -> delay data launch_clock capture_clock capture_time
        lappend delays [list $bit $delay $data]
        lappend capture_times $capture_time
        puts [format "     %-34s bit %d %-10s to %-10s %6.1f ps, data path %6.1f ps, %s" \
                  $bus $bit $launch_clock $capture_clock $delay $data [get_full_name [lindex $ends 0]]]
    }
    if {[llength $broken]} {
        ::timing::result 0 "Gray $bus" [join $broken "; "]
        continue
    }
    dict lappend directions $lane [expr {$capture_clock eq "core_clk" ? "core" : "rx"}]
    set ranked [lsort -real -index 1 $delays]
    lassign [lindex $ranked end] worst_bit worst worst_data
    set spread [expr {$worst - [lindex $ranked 0 1]}]
    set data_spread [expr {[tcl::mathfunc::max {*}[lmap item $delays { lindex $item 2 }]] \
                         - [tcl::mathfunc::min {*}[lmap item $delays { lindex $item 2 }]]}]
    set capture_spread [expr {[tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$capture_times]}]
    ::timing::result [expr {$worst <= $gray_limit}] "Gray $bus bit delay" \
        [format "%.1f ps at bit %d, limit %.0f, %d bits into %s (data path %.1f ps)" \
             $worst $worst_bit $gray_limit [llength $delays] $capture_clock $worst_data]
    ::timing::result [expr {$spread <= $spread_limit}] "Gray $bus spread" \
        [format "%.1f ps, limit %.0f (data path %.1f ps, first stage clocks %.1f ps)" \
             $spread $spread_limit $data_spread $capture_spread]
}

# Each lane carries its write pointer into core_clk and no Gray bus into its
# rx clock: the write side never stalls, so the read pointer is not crossed
# (specification, section 4.1, and the review of the buffer, finding DR-16)
set expected_buses {core 1 rx 0}
foreach lane $lanes {
    set found [expr {[dict exists $directions $lane] ? [dict get $directions $lane] : {}}]
    set name [expr {$lane eq "" ? $::env(TIMING_TOP) : $lane}]
    dict for {side expected} $expected_buses {
        set count [llength [lsearch -all -exact $found $side]]
        ::timing::result [expr {$count == $expected}] "Gray buses $name into $side" \
            "$count found, $expected expected"
    }
}

puts [format "Run time %.0f s" [expr {([clock milliseconds] - $::timing::started) / 1000.0}]]
::timing::finish
