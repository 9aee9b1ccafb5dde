# ----------------------------------------------------------------------------
# keepout.tcl : PLL keep-out at the middle of the south edge
# ----------------------------------------------------------------------------
source [file dirname [info script]]/plan.tcl

# The PLL is 45 by 45 um on the south edge, and its halo of 5 um is counted
# into the box on the three open sides.
proc keepout_box {} {
    set die   [[ord::get_db_block] getDieArea]
    set die_w [ord::dbu_to_microns [$die xMax]]
    set x0 [expr {($die_w - $::plan(keepout_w)) / 2.0}]
    return [list [format %.3f $x0] 0.0 \
                 [format %.3f [expr {$x0 + $::plan(keepout_w)}]] [format %.3f $::plan(keepout_h)]]
}
