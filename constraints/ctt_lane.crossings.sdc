# ----------------------------------------------------------------------------
# ctt_lane.crossings.sdc : lane clock-domain crossings
# ----------------------------------------------------------------------------
# Every crossing below has a bound on its data path and no hold check. The
# bounds stay at or under 600 ps, the longest that the specification allows.

# ============================================================================
# rx_clk to core_clk
# ============================================================================

# Gray write pointer. One bit changes a write, so a capture on either side of
# a change gives a neighbouring pointer, and 600 ps is the specification's
# limit from each bit to its first synchronizer flop.
set gray_from [get_cells u_ebuf.write_gray_q*]
set gray_to   [get_cells u_ebuf.u_write_pointer_sync.stage1_q*]
set_max_delay 600 -ignore_clock_latency -from $gray_from -to $gray_to
set_false_path -hold -from $gray_from -to $gray_to

# Buffer storage read through the 32-way mux. An entry is written on the
# edge that moves the Gray pointer past it, and the pointer takes two core
# cycles through its synchronizer, so the entry has settled before the read
# side sees it, as long as this path stays under that latency.
set storage_from [get_cells u_ebuf.g_entry*entry_q*]
set_max_delay 600 -ignore_clock_latency -from $storage_from -to [get_clocks core_clk]
set_false_path -hold -from $storage_from -to [get_clocks core_clk]

# Lock and link-up status. Both are levels that hold for many cycles and
# pass a two-flop synchronizer.
set status_to [get_cells u_rx_status_sync.stage1_q*]
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk] -to $status_to
set_false_path -hold -from [get_clocks rx_clk] -to $status_to

# ============================================================================
# core_clk to rx_clk
# ============================================================================

# Core reset seen by the write side. A level that holds for the reset's
# minimum length, taken through a two-flop synchronizer.
set core_reset_to [get_cells u_core_reset_to_rx.stage1_q*]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_to
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_to

# ============================================================================
# Asynchronous link reset
# ============================================================================

# rx_rst_n is asserted at any time and released through the reset
# synchronizer, so only its arrival at the synchronizer is bounded.
set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
