# ----------------------------------------------------------------------------
# pre_tapcell.tcl : rows cut at the PLL keep-out
# ----------------------------------------------------------------------------
source [file dirname [info script]]/keepout.tcl

# The tap cell step cuts rows at macros but not at placement blockages, so
# each row under the keep-out is split into the parts on either side of it.
set block [ord::get_db_block]
lassign [lmap value [keepout_box] { ord::microns_to_dbu $value }] x0 y0 x1 y1
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set sites   [$row getSiteCount]
    set end_x   [expr {$origin_x + $sites * $width}]
    set left_sites  [expr {($x0 - $origin_x) / $width}]
    set right_start [expr {$origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width}]
    set right_sites [expr {($end_x - $right_start) / $width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $width
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $width
    }
    incr cut
}
puts "Rows cut at the keep-out: $cut"
