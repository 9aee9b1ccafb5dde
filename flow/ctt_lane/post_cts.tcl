# ----------------------------------------------------------------------------
# post_cts.tcl : rx capture branch, then repair behind the tree
# ----------------------------------------------------------------------------

delete_generated_clock [get_clocks rx_clk_tree]
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Rx clock mux inputs
# ============================================================================
# The tree builder hangs the mux's core_clk arm on a leaf of the core tree,
# which in shift mode puts the whole rx tree behind a full core tree. The
# arm is taken from the first tree buffer instead, so that both trees start
# together in shift mode.
set core_port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$core_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set core_root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set rx_mux [$block findInst $::rx_mux_instance]
set moved 0
foreach iterm [$rx_mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $core_root_net} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *core_clk* [$net getName]] \
                && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $core_root_net
            incr moved
            break
        }
    }
}

# The rx_clk port drives the mux through a buffer of its own, as every
# switching port must.
set rx_port_net [[$block findBTerm rx_clk] getNet]
set port_buffer [odb::dbInst_create $block [$db findMaster $::env(RX_CAPTURE_CLOCK_BUFFER)] \
                     rx_clk_port_buffer]
$port_buffer setLocation {*}[$rx_mux getLocation]
$port_buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block rx_clk_buffered]
$buffered setSigType CLOCK
foreach iterm [$rx_port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
}
[$port_buffer findITerm A] connect $rx_port_net
[$port_buffer findITerm Y] connect $buffered
puts "rx clock mux: $moved core_clk pins moved to [$core_root_net getName], rx_clk buffered"

# ============================================================================
# Early branch for the link capture registers
# ============================================================================
# The registers that take rx_data and rx_valid are moved from the leaves of
# the rx tree to a buffer of their own. It is fed from the tree net whose
# arrival comes closest to RX_CAPTURE_LEAD_PS ahead of the mean register
# arrival, less the buffer's delay. Their clock then comes early enough that
# hold against the 50 ps minimum input delay needs only a few cells a bit,
# and late enough that the rx skew stays within its 80 ps.
source [file dirname [info script]]/../tree_constraints.tcl
estimate_parasitics -placement

set capture {}
foreach inst [$block getInsts] {
    if {[string match {rx_data_q*} [$inst getName]] || [string match {rx_valid_q*} [$inst getName]]} {
        lappend capture $inst
    }
}

proc tree_driver {net} {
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

# Late arrival of rx_clk at a pin in the slow corner
proc rx_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(rx_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Root: climb over tree buffers and pairs of inverters
set net  [[[lindex $capture 0] findITerm CLK] getNet]
set root $net
set inversions 0
while {[set driver [tree_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF} $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
    } else {
        break
    }
    set net [[$driver findITerm A] getNet]
    if {$inversions % 2 == 0} {
        set root $net
    }
}

# Mean arrival at the other rx registers
set arrivals {}
set count 0
foreach pin [all_registers -clock_pins -edge_triggered -clock rx_clk] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match {rx_data_q*} $inst_name] || [string match {rx_valid_q*} $inst_name]} {
        continue
    }
    if {[incr count] % 10} {
        continue
    }
    set late [rx_arrival $pin]
    if {$late ne ""} {
        lappend arrivals $late
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(RX_CAPTURE_LEAD_PS) \
                    - $::env(RX_CAPTURE_BUFFER_PS)}]

set x 0
set y 0
foreach inst $capture {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
}
set capture_x [expr {$x / [llength $capture]}]
set capture_y [expr {$y / [llength $capture]}]

# Tree nets under the root, over tree cells only, that are even inversions
set nets {}
set pending [list [list $root 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$depth % 2 == 0} {
        lappend nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
            set step [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + $step}]]
        }
    }
}

set chosen ""
foreach reach {20 40 80 1000} {
    set best 1e9
    foreach net $nets {
        set driver [tree_driver $net]
        if {$driver eq "" || ![is_tree_cell $driver]} {
            continue
        }
        lassign [$driver getLocation] x y
        if {abs($x - $capture_x) + abs($y - $capture_y) > [ord::microns_to_dbu $reach]} {
            continue
        }
        set late [rx_arrival [get_pins [$driver getName]/Y]]
        if {$late ne "" && abs($late - $target) < $best} {
            set best [expr {abs($late - $target)}]
            set chosen $net
            set chosen_late $late
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    error "rx capture branch: no tree net with an arrival found under [$root getName]"
}

set buffer [odb::dbInst_create $block [$db findMaster $::env(RX_CAPTURE_CLOCK_BUFFER)] \
                rx_capture_clock_buffer]
$buffer setLocation $capture_x $capture_y
$buffer setPlacementStatus PLACED
set branch [odb::dbNet_create $block rx_capture_clock]
$branch setSigType CLOCK
[$buffer findITerm A] connect $chosen
[$buffer findITerm Y] connect $branch

set old_nets {}
foreach inst $capture {
    set pin [$inst findITerm CLK]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $branch
}

# Tree cells left without loads go, up to the root. Nets are kept by name,
# because two emptied nets can share an input net that is destroyed once.
set removed 0
set pending [lsort -unique [lmap net $old_nets { $net getName }]]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq $root} {
        continue
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set driver [tree_driver $net]
    if {$driver eq ""} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend pending [$input getName]
    incr removed
}
global_connect
puts [format "rx capture branch: %d registers on %s from %s at %.1f ps, aim %.1f ps, %d tree cells removed" \
          [llength $capture] [$branch getName] [$chosen getName] $chosen_late $target $removed]

source [file dirname [info script]]/../repair_after_tree.tcl
