# ----------------------------------------------------------------------------
# macros.tcl : lanes and SRAMs placed by the data flow
# ----------------------------------------------------------------------------
source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set left   [ord::dbu_to_microns [$core xMin]]
set right  [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top    [ord::dbu_to_microns [$core yMax]]

# The macro inside an SRAM wrapper, whatever separator the netlist uses
proc macro_in {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]" [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no macro inside $wrapper"
}

proc size_of {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put {inst_name x y orientation} {
    place_macro -macro_name $inst_name -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation
    [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
}

lassign [size_of u_lane0]        lane_w lane_h
lassign [size_of [macro_in u_cal0]] cal_w cal_h
lassign [size_of [macro_in u_map0]] map_w map_h
lassign [size_of [macro_in u_exp]] exp_w exp_h

# ============================================================================
# Lanes
# ============================================================================
# Lanes 0 to 3 along the north edge as one group, west to east. The south
# lanes are the same view mirrored, two on each side of the keep-out.
set north_w [expr {4 * $lane_w + 3 * $::plan(channel)}]
set north_x [expr {($die_w - $north_w) / 2.0}]
set north_y [expr {$top - $lane_h}]
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_x($lane) [expr {$north_x + $lane * ($lane_w + $::plan(channel))}]
    put u_lane$lane $lane_x($lane) $north_y R0
}

set lane_x(4) $left
set lane_x(5) [expr {$left + $lane_w + $::plan(channel)}]
set lane_x(6) [expr {$right - 2 * $lane_w - $::plan(channel)}]
set lane_x(7) [expr {$right - $lane_w}]
for {set lane 4} {$lane < 8} {incr lane} {
    put u_lane$lane $lane_x($lane) $bottom MX
}

# ============================================================================
# Calibration SRAMs
# ============================================================================
# Each sits beside its lane's inner edge, centred on the lane: under the
# north lanes and over the south lanes.
for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$lane_x($lane) + ($lane_w - $cal_w) / 2.0}]
    if {$lane < 4} {
        set y [expr {$north_y - $::plan(sram_gap) - $cal_h}]
    } else {
        set y [expr {$bottom + $lane_h + $::plan(sram_gap)}]
    }
    put [macro_in u_cal$lane] $x $y R0
}

# ============================================================================
# Map and expected-time SRAMs
# ============================================================================
# u_exp at the centre of the band above the keep-out, with two map SRAMs
# stacked on each side of it.
set band_bottom [expr {$bottom + $lane_h}]
set band_middle [expr {($band_bottom + $north_y) / 2.0}]
set centre      [expr {$die_w / 2.0}]
put [macro_in u_exp] [expr {$centre - $exp_w / 2.0}] [expr {$band_middle - $exp_h / 2.0}] R0

set west_x [expr {$centre - $exp_w / 2.0 - $::plan(sram_gap) - $map_w}]
set east_x [expr {$centre + $exp_w / 2.0 + $::plan(sram_gap)}]
set low_y  [expr {$band_middle - $::plan(sram_gap) / 2.0 - $map_h}]
set high_y [expr {$band_middle + $::plan(sram_gap) / 2.0}]
put [macro_in u_map0] $west_x $high_y R0
put [macro_in u_map1] $east_x $high_y R0
put [macro_in u_map2] $west_x $low_y  R0
put [macro_in u_map3] $east_x $low_y  R0
