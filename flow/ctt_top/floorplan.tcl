# ----------------------------------------------------------------------------
# floorplan.tcl : block outline from the lane's measured size
# ----------------------------------------------------------------------------
source [file dirname [info script]]/plan.tcl

set db [ord::get_db]
set lane [$db findMaster ctt_lane]
set lane_w [ord::dbu_to_microns [$lane getWidth]]
set lane_h [ord::dbu_to_microns [$lane getHeight]]

# ============================================================================
# Outline
# ============================================================================
# The south edge is the wider: two pairs of lanes and the keep-out between
# them. The height follows from an outline of 2.2 to 1.
set core_w [expr {4 * $lane_w + 2 * $::plan(channel) + $::plan(keepout_w) + 2 * $::plan(keepout_gap)}]
set die_w  [expr {$core_w + 2 * $::plan(margin)}]
set die_h  [expr {$die_w / $::plan(aspect)}]
set rows   [expr {2 * int(ceil(($die_h - 2 * $::plan(margin)) / 0.27 / 2.0))}]
set die_h  [expr {$rows * 0.27 + 2 * $::plan(margin)}]
set band_h [expr {$die_h - 2 * $::plan(margin) - 2 * $lane_h}]

puts [format "Block outline: lane %.3f x %.3f um, die %.3f x %.3f um, centre band %.1f um" \
          $lane_w $lane_h $die_w $die_h $band_h]

set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $::plan(margin) $::plan(margin) \
                          [expr {$die_w - $::plan(margin)}] [expr {$die_h - $::plan(margin)}]]
unset ::env(CORE_UTILIZATION)
