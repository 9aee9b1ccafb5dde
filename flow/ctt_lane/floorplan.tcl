# ----------------------------------------------------------------------------
# floorplan.tcl : lane outline from the netlist's cell area
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../scan_rules.tcl

set utilization 0.58
set aspect      1.67
set margin_rows 4

# ============================================================================
# Cell area after the scan swap
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
}

# ============================================================================
# Outline
# ============================================================================
# The height is an even number of rows, so that the mirrored copies at the
# top keep the rail pattern.
set site_name $::env(PLACE_SITE)
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

set core_area [expr {$cell_area / $utilization}]
set rows      [expr {2 * int(ceil(sqrt($core_area / $aspect) / $row_height / 2.0))}]
set core_h    [expr {$rows * $row_height}]
set sites     [expr {int(ceil($core_area / $core_h / $site_width))}]
set core_w    [expr {$sites * $site_width}]
set margin_y  [expr {$margin_rows * $row_height}]
set margin_x  [expr {20 * $site_width}]
set die_w     [expr {$core_w + 2 * $margin_x}]
set die_h     [expr {$core_h + 2 * $margin_y}]

puts [format "Lane outline: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
          $cell_area $core_w $core_h $rows $die_w $die_h]

set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
unset ::env(CORE_UTILIZATION)
