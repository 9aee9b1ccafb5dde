# ----------------------------------------------------------------------------
# ctt_top_pre_global_route.tcl : scan inputs routed on the upper layers
# ----------------------------------------------------------------------------
# All scan ports stand on the west edge, and the chains of the east lanes
# cross the whole die in the functional mode's budget. Their nets, repeaters
# included, keep to M6 and M7.
set scan_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend scan_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
}
set_net_routing -layers M6-M7 [get_nets $scan_nets]
puts "Scan input nets on M6 and M7: [llength $scan_nets]"


source [file dirname [info script]]/hold_missed_only.tcl
