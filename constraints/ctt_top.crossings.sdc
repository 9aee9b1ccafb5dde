# ----------------------------------------------------------------------------
# ctt_top.crossings.sdc : APB handshake between pclk and core_clk
# ----------------------------------------------------------------------------
# Every crossing below has a bound on its data path and no hold check. The
# lanes' own crossings are inside their timing views.

# ============================================================================
# pclk to core_clk
# ============================================================================

# Request of the four-phase handshake, a level held until the acknowledge
# returns, taken through a two-flop synchronizer.
set request_to [get_cells u_apb.u_core.u_req_sync.stage1_q*]
set_max_delay 600 -ignore_clock_latency -from [get_cells u_apb.req*] -to $request_to
set_false_path -hold -from [get_cells u_apb.req*] -to $request_to

# Held address, write data and direction. They are loaded on the edge that
# raises the request and then held, and the core copies them two core
# cycles after the request at the earliest, so one core period bounds them.
set held_from [get_cells {u_apb.held_addr* u_apb.held_wdata* u_apb.held_write*}]
set_max_delay 891 -ignore_clock_latency -from $held_from -to [get_clocks core_clk]
set_false_path -hold -from $held_from -to [get_clocks core_clk]

# ============================================================================
# core_clk to pclk
# ============================================================================

# Acknowledge of the handshake, a level held until the request falls.
set acknowledge_to [get_cells u_apb.u_ack_sync.stage1_q*]
set_max_delay 600 -ignore_clock_latency -from [get_cells u_apb.u_core.ack*] -to $acknowledge_to
set_false_path -hold -from [get_cells u_apb.u_core.ack*] -to $acknowledge_to

# Core reset status for the APB side, a level that holds for the reset's
# minimum length.
set reset_status_to [get_cells u_apb.u_core_state_sync.stage1_q*]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $reset_status_to
set_false_path -hold -from [get_clocks core_clk] -to $reset_status_to

# Held reply data and error. They are loaded before the acknowledge rises
# and held until the request falls, and the pclk side reads them two pclk
# cycles after the acknowledge, so one core period bounds them.
set reply_from [get_cells {u_apb.u_core.reply_rdata* u_apb.u_core.reply_error*}]
set_max_delay 891 -ignore_clock_latency -from $reply_from -to [get_clocks pclk]
set_false_path -hold -from $reply_from -to [get_clocks pclk]
