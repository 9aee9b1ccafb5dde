# ----------------------------------------------------------------------------
# scan_func.sdc : scan paths in functional mode
# ----------------------------------------------------------------------------
set scan_inputs [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]

# scan_en is held at 0 in this mode, so no flop reaches another through a
# scan input, and the chain outputs carry no data. The same paths are timed
# on scan_clk in shift mode. A chain stays on one clock tree from flop to
# flop, so these paths never cross clocks. Proof that the path is false:
# the scan flop's function ignores SI while SE is 0, and
# scripts/check_floorplan.tcl checks on every placed layout that each SE pin
# hangs on the scan_en port through buffers alone.
set_false_path -from [all_registers -edge_triggered] -to $scan_inputs
set_false_path -to [get_ports scan_out[*]]

# A lockup latch hands a chain on to the next clock tree. Nothing shifts in
# this mode, but the path from the latch crosses clocks, so it keeps a bound
# and no hold check.
set lockups [all_registers -level_sensitive]
set_max_delay 600 -ignore_clock_latency -from $lockups -to $scan_inputs
set_false_path -hold -from $lockups -to $scan_inputs
