# ----------------------------------------------------------------------------
# pre_cts.tcl : block trees rooted at the clock mux outputs
# ----------------------------------------------------------------------------
# The tree builder stops at the clock muxes, which take both a functional
# clock and scan_clk. A clock of its own on each mux output gives the logic
# behind it a balanced tree. These clocks are only for the tree and are
# deleted behind it.
set block [ord::get_db_block]

# Clock wires route on M4 to M7, and their extracted resistance is close to
# M5's (19 ohm/um) rather than the platform's estimate of 51 ohm/um. With the
# platform's value the tree step read the top's registers 27 ps later and a
# long SRAM branch far earlier than the extracted layout of run R19 did.
set_wire_rc -clock -layer M5

# Output pin of the gate in a mux module that drives the most pins
proc mux_output {module} {
    set best ""
    set most 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$module/*" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [llength [[$iterm getNet] getITerms]] > $most} {
                set most [llength [[$iterm getNet] getITerms]]
                set best "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $best
}

# Each mux goes beside its clock's port, so that the tree starts there and
# no wire runs from the port to wherever placement put the mux.
proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

set core [$block getCoreArea]
set ::tree_clocks {}
foreach {name source module} {core_clk_tree core_clk u_core_clk_mux pclk_tree pclk u_pclk_mux} {
    set output [mux_output $module]
    lassign [port_location $source] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    foreach inst [$block getInsts] {
        if {[string match "$module/*" [$inst getName]]} {
            $inst setLocation $x $y
        }
    }
    create_generated_clock -name $name -combinational -source [get_ports $source] [get_pins $output]
    set ::${module}_output $output
    lappend ::tree_clocks $name
}

# scan_clk gets a tree of its own to the four mux inputs, so that in shift
# mode it reaches both muxes together.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk_tree -period 10000 [get_ports scan_clk]
detailed_placement

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would put the SRAMs on a tree of their own. Their clock
# pins are taken off here and hung on the register tree behind it.
set ::sram_clocks {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(SRAM_MASTERS) [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend ::sram_clocks [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
            $pin disconnect
        }
    }
}
puts "Clock trees from [join $::tree_clocks {, }], [llength $::sram_clocks] SRAM clock pins set aside"
