# ----------------------------------------------------------------------------
# post_floorplan.tcl : block scan swap, PLL keep-out and port groups
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../scan_swap.tcl
source [file dirname [info script]]/keepout.tcl
source [file dirname [info script]]/../groups.tcl

# No cell under the keep-out
set keepout [keepout_box]
odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $keepout { ord::microns_to_dbu $value }]
puts "PLL keep-out: $keepout"

# ============================================================================
# Port logic at the ends of the centre band
# ============================================================================
# The vertex port registers and the APB side sit by their pins on the west
# edge, and the candidate output registers by theirs on the east edge.
set core   [[ord::get_db_block] getCoreArea]
set lane   [[ord::get_db] findMaster ctt_lane]
set lane_h [ord::dbu_to_microns [$lane getHeight]]
set left   [ord::dbu_to_microns [$core xMin]]
set right  [ord::dbu_to_microns [$core xMax]]
set band_bottom [expr {[ord::dbu_to_microns [$core yMin]] + $lane_h + 1.0}]
set band_top    [expr {[ord::dbu_to_microns [$core yMax]] - $lane_h - 1.0}]

placement_group west_ports {u_aligner.vtx_* u_apb.*} \
    $left $band_bottom [expr {$left + 40.0}] $band_top
placement_group east_ports {u_output.cand_*} \
    [expr {$right - 40.0}] $band_bottom $right $band_top
