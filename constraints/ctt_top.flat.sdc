# ----------------------------------------------------------------------------
# ctt_top.flat.sdc : lane exceptions for the top read flat
# ----------------------------------------------------------------------------
# Read after the mode's own constraints when the lanes' netlists are linked
# under the top. Each exception below is one of the lane's own constraints,
# with the same value, repeated under every lane instance. The functional
# mode is told from the shift mode by its core_clk clock.

set lanes      [get_cells * -filter "ref_name == ctt_lane"]
set functional [llength [get_clocks -quiet core_clk]]

# Lane registers and latches, by instance
set lane_registers {}
set lane_latches   {}
foreach {kind found} [list edge [all_registers -edge_triggered -cells] \
                           level [all_registers -level_sensitive -cells]] {
    foreach cell $found {
        if {[regexp {^([^/]+)/} [get_full_name $cell] -> lane]} {
            if {$kind eq "edge"} {
                dict lappend lane_registers $lane $cell
            } else {
                dict lappend lane_latches $lane $cell
            }
        }
    }
}

# Clock whose source port drives a lane pin directly
proc lane_pin_clock {pin} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    foreach clock [all_clocks] {
        if {$net in [lmap source [get_property $clock sources] { get_full_name $source }]} {
            return $clock
        }
    }
    error "no clock port drives $pin"
}

# Driver of a clock net, over any clock buffers
proc lane_clock_source_pin {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell   [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
            return $driver
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "no clock source found behind $pin"
}

foreach lane_cell $lanes {
    set lane [get_full_name $lane_cell]

    # ========================================================================
    # Asynchronous link reset, both modes
    # ========================================================================
    # rx_rst_n is asserted at any time and released through the lane's reset
    # synchronizer, so only its arrival there is bounded. The bound runs from
    # the top's port through the lane pin, where the lane's own starts.
    set_max_delay 600 -ignore_clock_latency -through [get_pins $lane/rx_rst_n]
    set_false_path -hold -through [get_pins $lane/rx_rst_n]

    if {!$functional} {
        continue
    }

    # ========================================================================
    # rx clock mux
    # ========================================================================
    # The mux's hazard-free term leaves core_clk an arc through it under case
    # analysis. core_clk is stopped at the mux output, as in the lane, so
    # that the output carries the lane's rx clock alone.
    set rx_clock_root [lane_clock_source_pin [get_pins $lane/u_rx_reset_sync.stage1_q*/CLK]]
    set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $rx_clock_root
    set rx_clock [lane_pin_clock $lane/rx_clk]

    # ========================================================================
    # rx clock to core_clk
    # ========================================================================

    # Gray write pointer. One bit changes a write, so a capture on either
    # side of a change gives a neighbouring pointer.
    set gray_from [get_cells $lane/u_ebuf.write_gray_q*]
    set gray_to   [get_cells $lane/u_ebuf.u_write_pointer_sync.stage1_q*]
    set_max_delay 600 -ignore_clock_latency -from $gray_from -to $gray_to
    set_false_path -hold -from $gray_from -to $gray_to

    # Buffer storage read through the 32-way mux. An entry has settled before
    # the Gray pointer that covers it has passed its synchronizer.
    set storage_from [get_cells $lane/u_ebuf.g_entry*entry_q*]
    set_max_delay 600 -ignore_clock_latency -from $storage_from -to [get_clocks core_clk]
    set_false_path -hold -from $storage_from -to [get_clocks core_clk]

    # Lock and link-up status, levels through a two-flop synchronizer
    set status_to [get_cells $lane/u_rx_status_sync.stage1_q*]
    set_max_delay 600 -ignore_clock_latency -from $rx_clock -to $status_to
    set_false_path -hold -from $rx_clock -to $status_to

    # ========================================================================
    # core_clk to rx clock
    # ========================================================================

    # Core reset seen by the write side, a level through a two-flop
    # synchronizer
    set core_reset_to [get_cells $lane/u_core_reset_to_rx.stage1_q*]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_to
    set_false_path -hold -from [get_clocks core_clk] -to $core_reset_to

    # ========================================================================
    # Scan paths
    # ========================================================================
    # scan_en is held at 0, so no lane flop reaches another through a scan
    # input. The lane's lockup latches keep their bound and no hold check.
    # The lane's chain outputs drive the top's scan_out ports, which the
    # top's own constraints leave untimed in this mode, so they need nothing
    # here.
    set scan_inputs [get_pins -of_objects [get_cells $lane/* -filter "ref_name =~ SDFH*"] \
                         -filter "lib_pin_name == SI"]
    set_false_path -from [dict get $lane_registers $lane] -to $scan_inputs
    if {[dict exists $lane_latches $lane]} {
        set lockups [dict get $lane_latches $lane]
        set_max_delay 600 -ignore_clock_latency -from $lockups -to $scan_inputs
        set_false_path -hold -from $lockups -to $scan_inputs
    }
}
