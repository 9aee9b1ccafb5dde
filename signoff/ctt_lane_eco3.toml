# ----------------------------------------------------------------------------
# ctt_lane_eco3.toml : sign-off of the lane after ECO 3
# ----------------------------------------------------------------------------
include = ["signoff/ctt_lane.limits.toml", "signoff/ctt_lane.feeds.toml"]
design  = "build/eco3/src/designs/ctt_lane.json"

[files]
synth = "build/eco3/ctt_lane/synth/ctt_lane.v"
def   = "build/eco3/ctt_lane/final/ctt_lane.def"
gds   = "build/eco3/ctt_lane/final/ctt_lane.gds"

# ============================================================================
# ECO
# ============================================================================
# The flush clears the history's valid bits. The change is made in metal
# only on the spare cells of release 1.2's lane: pins of existing cells are
# rewired and no cell is added, removed, moved or resized, so the base
# layers and the fill stay as they are.
[frozen]
start  = "build/eco2/ctt_lane/final/ctt_lane.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "Metal-only ECO on the spare layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Ceiling from the size of the patch (scripts/eco_spares.py): 19 pin
# connections, each of which changes at most the net that the pin leaves
# and the net that it joins.
[[goal]]
figure = "nets_rerouted"
max    = 38

# The supply feed points are generated from the routed layouts (make feeds-eco3)
[[rebuilt]]
committed = "signoff/ctt_lane.feeds.toml"
built     = "build/eco3/feeds/ctt_lane.feeds.toml"

# ============================================================================
# Port budgets
# ============================================================================
# The lane's limits set no port budgets. The link ports take the block's
# budgets at the rx_clk pin; every other data port is registered inside the
# lane and is given half of the core period on each side of the boundary.
[[timing.port]]
name     = ["rx_data*", "rx_valid"]
modes    = ["func"]
input_ns = [0.05, 0.624]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# The link capture registers hang on an early branch of the rx tree, so
# that hold at the 50 ps minimum input delay needs few cells. Their clock
# arrives well ahead of the rest of the rx registers by design.
[[timing.offset]]
name   = ["rx_data_q*", "rx_valid_q*"]
reason = "Link capture registers on an early branch of the rx tree, timed against the rx_clk pin"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.446]
output_ns = [0.0, 0.446]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Crossings
# ============================================================================
# The write side of the elastic buffer runs on rx_clk and the read side on
# core_clk. Each crossing below has its bound in the lane's crossing
# constraints.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.write_gray_q"]
to     = ["u_ebuf.u_write_pointer_sync.stage1_q"]
reason = "Gray write pointer, one bit changes a write"

[[crossing]]
scheme = "qualified"
from   = ["u_ebuf.g_entry[*].entry_q"]
reason = "Buffer entries are read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["rx_up_q"]
to     = ["u_rx_status_sync.stage1_q"]
reason = "Link-up status, a level that holds for many cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.locked_q"]
to     = ["u_rx_status_sync.stage1_q"]
reason = "Lock status, a level that holds for many cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_q"]
to     = ["u_core_reset_to_rx.stage1_q"]
reason = "Core reset seen by the write side, a level held for the reset's minimum length"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset_sync.stage1_q", "u_rx_reset_sync.stage2_q"]
reason = "Link reset, asserted at any time and released through the reset synchronizer"

# ============================================================================
# Scan
# ============================================================================
# The layout swaps the flops for scan flops after the floorplan and stitches
# four chains after global placement, so the synthesized netlist has none.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from the core_clk tree to the rx tree"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ctt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_lane.shift.sdc"]
