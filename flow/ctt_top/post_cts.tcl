# ----------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks and port buffers, then repair behind the tree
# ----------------------------------------------------------------------------
foreach name $::tree_clocks {
    delete_generated_clock [get_clocks $name]
}
delete_clock [get_clocks scan_clk_tree]
set block [ord::get_db_block]
set db    [ord::get_db]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# ============================================================================
# Clock port buffers
# ============================================================================
# Every switching port must reach logic through a buffer. The clock ports
# feed the clock muxes directly, so each gets a buffer beside its mux.
foreach port {core_clk pclk scan_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_PORT_BUFFER)] ${port}_port_buffer]
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${port}_buffered]
    $buffered setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
}
global_connect

source [file dirname [info script]]/../tree_constraints.tcl
estimate_parasitics -placement

# Late arrival of core_clk at a pin in the slow corner
proc core_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM clock pin gets a branch of its own from the tree net whose
# arrival at the pin comes closest to SRAM_CLOCK_LEAD_PS ahead of the mean
# register arrival. The lead gives the macros' 50 ps hold time without a
# chain of delay cells on every input, and the macro's pin load stays off the
# registers' clock nets. A branch is a tap buffer beside the net's driver, so
# that the tree net only sees one small input, and a buffer at the pin. The
# first choice follows from the net's arrival, the two buffers and the
# distance. Every round then reads the arrival at each pin, and the choice
# ends at the net whose reading came closest.
set arrivals {}
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[incr count] % 20 || [get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    set late [core_arrival $pin]
    if {$late ne ""} {
        lappend arrivals $late
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(SRAM_CLOCK_LEAD_PS)}]

# Tree nets under a root, over tree cells only
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Candidate nets of each pin: name, driver arrival and distance
set sram_pins {}
foreach entry $::sram_clocks {
    lassign $entry inst_name pin_name root_name
    set sram [$block findInst $inst_name]
    set box  [[$sram findITerm $pin_name] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach net [tree_nets [$block findNet $root_name]] {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_cell $driver]} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > $::env(SRAM_CLOCK_REACH_UM)} {
            continue
        }
        set late [core_arrival [get_pins [$driver getName]/Y]]
        if {$late ne ""} {
            lappend candidates [list [$net getName] $late $distance]
        }
    }
    if {![llength $candidates]} {
        error "SRAM $inst_name/$pin_name: no tree net within $::env(SRAM_CLOCK_REACH_UM) um"
    }
    set name "[string map {. _} $inst_name]_${pin_name}"
    set tap [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_tap_buffer]
    $tap setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_buffer]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${name}_tap]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    [$sram findITerm $pin_name] connect $branch
    lappend sram_pins [dict create pin $inst_name/$pin_name tap $tap candidates $candidates]
}

# Arrival at the pin with the branch on a candidate net: the reading where
# that net was tried, otherwise the estimate with the mean error of this pin
proc sram_expected {item candidate target} {
    lassign $candidate net_name late distance
    if {[dict exists $item tried $net_name]} {
        return [dict get $item tried $net_name]
    }
    set error 0.0
    if {[dict exists $item tried] && [dict size [dict get $item tried]]} {
        set error [expr {[tcl::mathop::+ {*}[dict values [dict get $item errors]]] / [dict size [dict get $item errors]]}]
    }
    return [expr {$late + 2 * $::env(SRAM_CLOCK_BUFFER_PS) + $distance * $::env(SRAM_CLOCK_WIRE_PS_PER_UM) + $error}]
}

proc sram_connect {item net_name} {
    set block [ord::get_db_block]
    set tap   [dict get $item tap]
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
        if {[[$input getNet] getName] eq $net_name} {
            return 0
        }
        $input disconnect
    }
    set net [$block findNet $net_name]
    $tap setLocation {*}[[net_driver $net] getLocation]
    $input connect $net
    return 1
}

for {set round 0} {$round < $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
    set untried 0
    foreach index [lsearch -all $sram_pins *] {
        set item [lindex $sram_pins $index]
        set best 1e9
        set settled 0
        if {[dict exists $item tried]} {
            dict for {net_name measured} [dict get $item tried] {
                if {abs($measured - $target) <= $::env(SRAM_CLOCK_TOLERANCE_PS) && abs($measured - $target) < $best} {
                    set best [expr {abs($measured - $target)}]
                    set chosen [lsearch -inline -index 0 [dict get $item candidates] $net_name]
                    set settled 1
                }
            }
        }
        foreach candidate [dict get $item candidates] {
            if {$settled || [dict exists $item tried [lindex $candidate 0]]} {
                continue
            }
            set expected [sram_expected $item $candidate $target]
            if {abs($expected - $target) < $best} {
                set best [expr {abs($expected - $target)}]
                set chosen $candidate
            }
        }
        if {$best == 1e9} {
            continue
        }
        lassign $chosen net_name late distance
        if {![dict exists $item tried $net_name]} {
            incr untried
        }
        sram_connect $item $net_name
        dict set item net $net_name
        dict set item estimate [expr {$late + 2 * $::env(SRAM_CLOCK_BUFFER_PS) + $distance * $::env(SRAM_CLOCK_WIRE_PS_PER_UM)}]
        lset sram_pins $index $item
    }
    if {$untried == 0} {
        break
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach index [lsearch -all $sram_pins *] {
        set item [lindex $sram_pins $index]
        set measured [core_arrival [get_pins [dict get $item pin]]]
        dict set item tried [dict get $item net] $measured
        dict set item errors [dict get $item net] [expr {$measured - [dict get $item estimate]}]
        dict set item measured $measured
        lset sram_pins $index $item
        set worst [expr {max($worst, abs($measured - $target))}]
    }
    puts [format "SRAM clock round %d: %d untried nets, worst %.1f ps from the aim of %.1f ps" \
              $round $untried $worst $target]
}

# Each pin keeps the latest net whose reading is not past the aim, and delay
# cells after the tap make up the rest, so that no pin comes late.
set delay_master [$db findMaster $::env(SHIFT_DELAY_CELL)]
foreach index [lsearch -all $sram_pins *] {
    set item [lindex $sram_pins $index]
    set chosen ""
    set earliest ""
    dict for {net_name measured} [dict get $item tried] {
        if {$measured <= $target + $::env(SRAM_CLOCK_TOLERANCE_PS)
                && ($chosen eq "" || $measured > [dict get $item tried $chosen])} {
            set chosen $net_name
        }
        if {$earliest eq "" || $measured < [dict get $item tried $earliest]} {
            set earliest $net_name
        }
    }
    if {$chosen eq ""} {
        set chosen $earliest
    }
    sram_connect $item $chosen
    dict set item net $chosen
    set count [expr {max(0, int(round(($target - [dict get $item tried $chosen]) / $::env(SRAM_CLOCK_DELAY_PS))))}]
    set tap_net [[[dict get $item tap] findITerm Y] getNet]
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
            set sink $iterm
        }
    }
    set location [[$sink getInst] getLocation]
    set name [$tap_net getName]
    for {set step 0} {$step < $count} {incr step} {
        set cell [odb::dbInst_create $block $delay_master ${name}_delay_buffer_$step]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_delay_$step]
        $next setSigType CLOCK
        $sink disconnect
        $sink connect $next
        [$cell findITerm A] connect $tap_net
        [$cell findITerm Y] connect $next
        set tap_net $next
    }
    dict set item delays $count
    lset sram_pins $index $item
}
estimate_parasitics -placement
foreach index [lsearch -all $sram_pins *] {
    set item [lindex $sram_pins $index]
    dict set item measured [core_arrival [get_pins [dict get $item pin]]]
    lset sram_pins $index $item
}
foreach item $sram_pins {
    puts [format "SRAM %s: clock from %s and %d delay cells, %.1f ps at the pin, aim %.1f ps, %d nets read" \
              [dict get $item pin] [dict get $item net] [dict get $item delays] [dict get $item measured] \
              $target [dict size [dict get $item tried]]]
}

# ============================================================================
# APB tree in shift mode
# ============================================================================
# In shift mode scan_clk drives both trees. Where the APB registers come
# earlier than the core registers, which wait for the lanes' own latency,
# delay cells on the scan_clk arm of the APB clock mux close the gap, so that
# the APB crossings keep their hold without padding. The arm carries no clock
# in the functional mode. With scan_clk on a tree of its own the APB side
# has come about 50 ps later, so the loop has put in none so far.
proc shift_arrival {cell_pattern} {
    set pin [lindex [get_pins -of_objects [get_cells $cell_pattern] -filter "lib_pin_name == CLK"] 0]
    with_output_to_variable text [list report_arrival -scene slow_shift -digits 3 $pin]
    regexp {\(scan_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2.0}]
}

# Port that a net hangs on, over tree cells
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_cell $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set apb_mux [$block findInst [file dirname $::u_pclk_mux_output]]
set arm_pins {}
foreach iterm [$apb_mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [source_port $net] eq "scan_clk"} {
        lappend arm_pins $iterm
    }
}
set arm_net [[lindex $arm_pins 0] getNet]
set_mode shift
set delays 0
while {[set gap [expr {[shift_arrival u_apb.u_core.u_req_sync.stage1_q*] - [shift_arrival u_apb.req*]}]] \
           > $::env(SHIFT_BALANCE_PS) && $delays < 64} {
    set cell [odb::dbInst_create $block [$db findMaster $::env(SHIFT_DELAY_CELL)] apb_shift_delay_$delays]
    $cell setLocation {*}[$apb_mux getLocation]
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block apb_shift_clock_$delays]
    foreach iterm $arm_pins {
        $iterm disconnect
        $iterm connect $next
    }
    [$cell findITerm A] connect $arm_net
    [$cell findITerm Y] connect $next
    set arm_net $next
    incr delays
}
set_mode func
puts [format "APB shift arm: %d delay cells, core registers %.1f ps after APB registers" $delays $gap]
detailed_placement

source [file dirname [info script]]/../repair_after_tree.tcl
