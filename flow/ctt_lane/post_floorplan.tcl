# ----------------------------------------------------------------------------
# post_floorplan.tcl : lane scan swap and placement groups
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../scan_swap.tcl
source [file dirname [info script]]/../groups.tcl

set core   [[ord::get_db_block] getCoreArea]
set left   [ord::dbu_to_microns [$core xMin]]
set right  [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top    [ord::dbu_to_microns [$core yMax]]
set width  [expr {$right - $left}]
set height [expr {$top - $bottom}]

# ============================================================================
# Link capture registers
# ============================================================================
# Beside the link pins at the middle of the outer edge, so that the rx tree's
# early branch reaches them and hold at the 50 ps input delay needs few cells.
placement_group link_capture {rx_data_q* rx_valid_q*} \
    [expr {$left + 0.25 * $width}] [expr {$top - 6.0}] \
    [expr {$left + 0.75 * $width}] $top

# ============================================================================
# Buffer and synchronizers
# ============================================================================
# Storage, both pointers and the first synchronizer stages sit as one group
# between the rx logic at the outer edge and the core logic, where the two
# clock trees meet.
placement_group buffer {u_ebuf.* u_rx_status_sync.* u_core_reset_to_rx.*} \
    [expr {$left + 0.15 * $width}] [expr {$bottom + 0.45 * $height}] \
    [expr {$left + 0.85 * $width}] [expr {$bottom + 0.80 * $height}]
