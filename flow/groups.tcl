# ----------------------------------------------------------------------------
# groups.tcl : placement regions for groups of instances
# ----------------------------------------------------------------------------

# Other cells may share the region, so the group needs no channel round it.
proc placement_group {name patterns x0 y0 x1 y1} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                              [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "Group %s: %d instances in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}
