# ----------------------------------------------------------------------------
# post_pdn.tcl : signal-routing blockage over the PLL keep-out
# ----------------------------------------------------------------------------
source [file dirname [info script]]/keepout.tcl

# Added after the grid, so that only supply wires run over the PLL
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set box   [lmap value [keepout_box] { ord::microns_to_dbu $value }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
