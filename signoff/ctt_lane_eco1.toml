# ----------------------------------------------------------------------------
# ctt_lane_eco1.toml : sign-off of the lane after ECO 1
# ----------------------------------------------------------------------------
include = ["signoff/ctt_lane.limits.toml", "signoff/ctt_lane.feeds.toml"]
design  = "build/eco/src/designs/ctt_lane.json"

[files]
synth = "build/eco/ctt_lane/synth/ctt_lane.v"
def   = "build/eco/ctt_lane/final/ctt_lane.def"
gds   = "build/eco/ctt_lane/final/ctt_lane.gds"

# ============================================================================
# ECO
# ============================================================================
# The patch adds cells and rewires the data inputs of u_unpack.aligned,
# u_unpack.fill_error and u_unpack.good_q. Every start cell keeps its place
# and master. The cells below belonged only to the old next-state cones of
# those registers and were swept once nothing read them.
[frozen]
start  = "build/ctt_lane/final/ctt_lane.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_43033_", "_55520_", "_55521_", "_55522_", "_55523_", "_55524_", "_55525_",
          "_55526_", "_55527_", "_55528_", "_55531_", "_55532_", "_55533_", "_55534_",
          "_55535_", "_55536_", "_55537_", "_55538_", "_55539_", "_55540_", "_55541_",
          "_55542_", "_55543_", "_55544_", "_55545_", "_55562_", "_55563_", "_55564_",
          "_55565_", "_55566_", "_55759_"]
reason = "Removed: gates of the old cones of u_unpack.aligned, fill_error and good_q, dead after ECO 1"

# Ceilings from the size of the patch. The new netlist's cones of the three
# registers hold 48 cells that have no equal net in the routed lane
# (scripts/eco_cones.py). Their inputs join existing nets at 110 pins, and
# timing repair may put one buffer on each of those connections, so
# cells_added stays within 48 + 110 = 158. A net is rerouted only where a
# pin joins or leaves it: the 48 carried cells have 214 pins, the 31 swept
# cells 154, three register inputs move, and each repair buffer brings two
# pins, so nets_rerouted stays within 214 + 154 + 3 + 2 x 110 = 591.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 158

[[goal]]
figure = "nets_rerouted"
max    = 591

# The supply feed points are generated from the routed layouts (make feeds-eco1)
[[rebuilt]]
committed = "signoff/ctt_lane.feeds.toml"
built     = "build/eco/feeds/ctt_lane.feeds.toml"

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
