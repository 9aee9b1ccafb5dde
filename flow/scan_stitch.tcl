# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock tree and location
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_rules.tcl

# Clock gates and buffers pass a clock on, so the tree of a flop is the
# port or the instance (a clock mux) at which its clock net begins.
proc clock_tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(ICG|BUF|CKINV|INV)} $master]} {
            return [lindex [split [$driver getName] /] 0]
        }
        set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
    return "deep"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Flops in rows of band um, left to right and back, so that neighbours in
# a chain lie close together.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# The port net of an output tied low in the RTL is handed to the chain, and
# the tie cell goes if nothing else reads it.
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    set net [odb::dbNet_create $block "scan_chain_[string map {[ _ ] {}} $name]"]
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    return $net
}

# ============================================================================
# Stitching
# ============================================================================
# trees lists the clock trees in chain order. A lockup latch on the
# launching flop's clock is put wherever a chain passes to another tree.
proc scan_stitch {chains trees lockup_master band} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set by_tree [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend by_tree [clock_tree_of $inst] $inst
    }
    set order {}
    foreach tree $trees {
        if {[dict exists $by_tree $tree]} {
            foreach inst [serpentine [dict get $by_tree $tree] $band] {
                lappend order [list $tree $inst]
            }
            dict unset by_tree $tree
        }
    }
    if {[dict size $by_tree]} {
        error "scan flops on clock trees outside the list: [dict keys $by_tree]"
    }

    # The last chain returns to the first tree, so that every chain also
    # ends on it and a partition's scan outputs keep one clock in its view.
    set total  [llength $order]
    set count  [llength $chains]
    set first  [lindex $order 0 0]
    set own    [llength [lsearch -all -index 0 -exact $order $first]]
    set last_start [expr {($count - 1) * $total / $count}]
    if {$own < $total && $own > $last_start} {
        set moved [expr {max(1, ($own - $last_start) / 2)}]
        set order [concat [lrange $order 0 [expr {$own - $moved - 1}]] \
                          [lrange $order $own end] \
                          [lrange $order [expr {$own - $moved}] [expr {$own - 1}]]]
    }
    set start  0
    set lockups 0
    foreach chain $chains {
        lassign $chain scan_in scan_out
        set index [lsearch -exact $chains $chain]
        set end   [expr {($index + 1) * $total / $count}]
        set in_port [$block findBTerm $scan_in]
        set previous_net [$in_port getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain_in_$index"]
            $in_port connect $previous_net
        }
        set previous_tree ""
        set previous_inst ""
        foreach item [lrange $order $start [expr {$end - 1}]] {
            lassign $item tree inst
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                set latch_name "scan_lockup_$lockups"
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $latch_name]
                lassign [$previous_inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $previous_net
                set previous_net [output_net $latch Q]
                incr lockups
            }
            [$inst findITerm SI] connect $previous_net
            set previous_net  [output_net $inst QN]
            set previous_tree $tree
            set previous_inst $inst
        }
        set port_net [free_output_port $scan_out]
        foreach iterm [$previous_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set last [$iterm getInst]
            }
        }
        # The last flop's QN already drives logic, so a buffer takes it to
        # the port net.
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        lassign [$last getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
        puts "Scan chain $index: $scan_in to $scan_out, [expr {$end - $start}] flops"
        set start $end
    }
    puts "Scan stitch: $total flops in $count chains, $lockups lockup latches"
}
