# ----------------------------------------------------------------------------
# ctt_top.resets.sdc : asynchronous reset inputs
# ----------------------------------------------------------------------------
# Each reset is asserted at any time and released through a reset
# synchronizer in its own clock, so only its arrival there is bounded.

# Core and APB resets into their synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Link resets, synchronized inside each lane
set_max_delay 600 -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]
set_false_path -hold -to [get_pins u_lane*/rx_rst_n]
