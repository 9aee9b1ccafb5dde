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
# Each SRAM clock pin gets a buffer of its own, fed from the tree net whose
# arrival, with the buffer's delay and the wire to the pin, comes closest to
# SRAM_CLOCK_LEAD_PS ahead of the mean register arrival. The macros' hold
# time then does not need a chain of delay cells on every input, and the
# macro's pin load stays off the registers' clock nets.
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

foreach entry $::sram_clocks {
    lassign $entry inst_name pin_name root_name
    set sram [$block findInst $inst_name]
    set root [$block findNet $root_name]
    set box  [[$sram findITerm $pin_name] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Tree nets under the root, over tree cells only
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

    set chosen ""
    set best 1e9
    foreach net $nets {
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
        if {$late eq ""} {
            continue
        }
        set expected [expr {$late + $::env(SRAM_CLOCK_BUFFER_PS) + $distance * $::env(SRAM_CLOCK_WIRE_PS_PER_UM)}]
        if {abs($expected - $target) < $best} {
            set best [expr {abs($expected - $target)}]
            set chosen $net
            set chosen_late $expected
        }
    }
    if {$chosen eq ""} {
        error "SRAM $inst_name/$pin_name: no tree net within $::env(SRAM_CLOCK_REACH_UM) um"
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] \
                    "[string map {. _} $inst_name]_${pin_name}_buffer"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "[string map {. _} $inst_name]_${pin_name}"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $branch
    [$sram findITerm $pin_name] connect $branch
    puts [format "SRAM %s/%s: clock from %s, %.1f ps expected at the pin, aim %.1f ps" \
              $inst_name $pin_name [$chosen getName] $chosen_late $target]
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
