# ----------------------------------------------------------------------------
# insert.tcl : spare cell groups into a routed level
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_0_start.odb 5_1_grt.sdc
source $::env(SPARE_PLAN)

set db    [ord::get_db]
set block [ord::get_db_block]

# Fillers come back after detailed routing, as in the release flow
remove_fillers
global_route -start_incremental

# ============================================================================
# Masters
# ============================================================================
# Physical-only cells have no Liberty view, so each master must have one.
set masters [list $spare_tie]
foreach cell $spare_cells {
    lappend masters [lindex $cell 1]
}
foreach name [lsort -unique $masters] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "SPARE: no master $name in the libraries"
    }
    if {[$master getType] ni {CORE CORE_TIELOW}} {
        error "SPARE: $name is of type [$master getType]"
    }
    if {[llength [get_lib_cells -quiet $name]] == 0} {
        error "SPARE: $name has no Liberty view"
    }
}

# ============================================================================
# Start cells
# ============================================================================
set start {}
foreach inst [$block getInsts] {
    lappend start $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
}

# ============================================================================
# Groups
# ============================================================================
# The legalizer keeps cells out of a placement region that they do not
# belong to, so a group whose point lies in a region joins that region.
set regions {}
foreach region_group [$block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend regions $region_group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Every input of a group, the flop's clock included, sits on the group's
# own tie net, and every output stays open.
set dbu [$block getDbUnitsPerMicron]
set spares {}
set ties {}
foreach group $spare_groups {
    lassign $group name x y
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set net [odb::dbNet_create $block spare_${name}_lo]
    lappend ties $net

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${name}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set members [list $tie]

    foreach cell $spare_cells {
        lassign $cell suffix master
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$suffix]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        lappend members $inst
    }

    foreach inst $members {
        $inst setLocation $point_x $point_y
        $inst setPlacementStatus PLACED
        lappend spares $inst $name $x $y
    }

    foreach {region_group x0 y0 x1 y1} $regions {
        if {$point_x >= $x0 && $point_x < $x1 && $point_y >= $y0 && $point_y < $y1} {
            foreach inst $members {
                $region_group addInst $inst
            }
            puts "SPARE: $name joins region [$region_group getName]"
            break
        }
    }
}
global_connect
puts "SPARE: [llength $spare_groups] groups, [expr {[llength $spares] / 4}] cells,\
    [llength $ties] tie nets"

# ============================================================================
# Placement of the spares
# ============================================================================
# Start cells are locked so that only the spares move, into free sites
foreach {inst status location orient} $start {
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement

foreach {inst status location orient} $start {
    $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach {inst status location orient} $start {
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "SPARE: start cell [$inst getName] moved"
        incr moved
    }
}
puts "SPARE: $moved start cells moved"
if {$moved > 0} {
    error "SPARE: the legalizer moved start cells"
}

# A group that found no room at its point spreads further, so every cell
# that lands over 4 um away is reported.
set far 0
foreach {inst name x y} $spares {
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x / double($dbu) - $x, $cell_y / double($dbu) - $y)}]
    if {$distance > 4.0} {
        puts [format "SPARE: %s placed %.2f um from the point of %s, no room nearer" \
                  [$inst getName] $distance $name]
        incr far
    }
}
puts "SPARE: $far spare cells over 4 um from their group's point"

# FIRM is written as FIXED in the DEF
foreach {inst name x y} $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $ties {
    $net setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/spare_1_place.odb

# ============================================================================
# Global route of the tie nets
# ============================================================================
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
write_db $::env(RESULTS_DIR)/5_1_grt.odb
