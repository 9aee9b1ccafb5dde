# ----------------------------------------------------------------------------
# patch.tcl : functional patch, placement and global route of an ECO
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb 5_1_grt.sdc
source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]

# Fillers come back after detailed routing, as in the release flow
remove_fillers
global_route -start_incremental

# ============================================================================
# Netlist edits
# ============================================================================
set touched {}

foreach name $eco_removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}

foreach name $eco_removed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master_name x y pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [$block findNet $net_name]
        lappend touched $net_name
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}

foreach item $eco_rewire {
    lassign $item name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    lappend touched [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}

global_connect
puts "ECO: [llength $eco_cells] cells added, [llength $eco_removed] removed,\
    [llength $eco_rewire] register inputs rewired"
write_db $::env(RESULTS_DIR)/eco_1_edit.odb

# ============================================================================
# Placement of the new cells
# ============================================================================
# Start cells are locked so that only the new ones move
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $added {
    lassign [$inst getLocation] x y
    puts "ECO: [$inst getName] placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
write_db $::env(RESULTS_DIR)/eco_2_place.odb

# ============================================================================
# Global route of the changed nets
# ============================================================================
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets destroyed, [llength [lsort -unique $touched]] nets touched"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/eco_3_grt.odb
