# ----------------------------------------------------------------------------
# scan_swap.tcl : replace flops by their scan twins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_rules.tcl

# The cells differ in pins, so each flop is rebuilt under its own name with
# the twin's master. SE joins scan_en and SI stays open until stitching.
proc scan_swap {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        if {[scan_excluded $name]} {
            incr kept
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "Scan swap: $swapped flops to scan flops, $kept synchronizer flops kept"
}

scan_swap
