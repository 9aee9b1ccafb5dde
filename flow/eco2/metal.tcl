# ----------------------------------------------------------------------------
# metal.tcl : metal-only patch on spare cells, global route
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb 5_1_grt.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The fillers stay where they are, so that the base layers do not change
global_route -start_incremental

# ============================================================================
# Connections
# ============================================================================
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set touched {}
foreach item $eco_connect {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "ECO: no pin $inst_name/$pin or net $net_name"
    }
    # Spares and their tie nets are dont_touch, which also bars a new
    # connection, so the mark is lifted for the change and set again
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set tie_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        lappend touched [$old getName]
        $iterm disconnect
        $old setDoNotTouch $tie_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend touched $net_name
}

if {[llength [$block getInsts]] != $cells_before} {
    error "ECO: the cell count changed"
}
puts "ECO: [llength $eco_connect] pins connected, [llength $eco_nets] nets created,\
    [llength [lsort -unique $touched]] nets touched"

# ============================================================================
# Global route of the touched nets
# ============================================================================
set rerouted 0
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
write_db $::env(RESULTS_DIR)/5_1_grt.odb
