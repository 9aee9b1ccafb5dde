# ----------------------------------------------------------------------------
# ctt_top_eco1.toml : sign-off of the block top after ECO 1
# ----------------------------------------------------------------------------
include = ["signoff/ctt_top.limits.toml", "signoff/ctt_top.feeds.toml"]
design  = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/ctt_top/synth/ctt_top.v"
def   = "build/eco/ctt_top/final/ctt_top.def"
gds   = "build/eco/ctt_top/final/ctt_top.gds"

# ============================================================================
# ECO
# ============================================================================
# The patch gives each bit of u_aligner.lane_fill_error a new AND gate with
# the aligner's aligned flag. Every start cell keeps its place and master.
# The gates below were the old next-state logic of those registers and
# were swept once nothing read them.
[frozen]
start  = "build/ctt_top/final/ctt_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_40606_", "_40607_", "_40608_", "_40609_", "_40610_", "_40611_", "_40612_", "_40613_"]
reason = "Removed: the old AND gates of u_aligner.lane_fill_error[0] to [7], dead after ECO 1"

# Ceilings from the size of the patch. The new netlist's cones hold eight
# two-input AND gates that have no equal net in the routed top. Their 16
# inputs join existing nets (the eight buffered lane flags and the aligner's
# aligned flag), and timing repair may put one buffer on each of those
# connections, so cells_added stays within 8 + 16 = 24. A net is rerouted
# only where a pin joins or leaves it: the 8 carried gates have 24 pins,
# the 8 swept gates 24, eight register inputs move, and each repair buffer
# brings two pins, so nets_rerouted stays within 24 + 24 + 8 + 2 x 16 = 88.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 24

[[goal]]
figure = "nets_rerouted"
max    = 88

# The supply feed points are generated from the routed layouts (make feeds-eco1)
[[rebuilt]]
committed = "signoff/ctt_top.feeds.toml"
built     = "build/eco/feeds/ctt_top.feeds.toml"

# ============================================================================
# Port budgets
# ============================================================================
# The specification's budgets cover the link, vertex, candidate and APB
# ports. Scan ports shift only in shift mode, so in the functional mode
# scan_in keeps a token budget that leaves the farthest lane most of the
# period; the static and reset ports get the same driver and load.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.1]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ============================================================================
# Scan
# ============================================================================
# The layout swaps the flops for scan flops after the floorplan and stitches
# the top's four chains after global placement, so the synthesized netlist
# has none.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are word aligned, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["vtx_z[0]", "vtx_z[1]", "vtx_z[2]", "vtx_z[3]", "vtx_z[4]", "vtx_z[5]"]
reason = "The vertex bin is z[9:6]; the lower bits of z select nothing"

# ============================================================================
# Crossings
# ============================================================================
# Each crossing below has its bound in constraints/ctt_top.crossings.sdc and
# constraints/ctt_top.resets.sdc.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_apb.u_core.ack"]
reason = "APB handshake request and acknowledge, levels held until the other side answers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "Core reset, asserted at any time and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
reason = "APB reset, asserted at any time and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage4_q"]
reason = "Core reset seen by the APB side, which ends a pending access with PSLVERR"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n*"]
to     = ["u_lane*.rx_rst_n"]
reason = "Link reset passed to its lane, whose own reset synchronizer takes it; the lane's run checks that crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_write", "u_apb.held_wdata", "u_apb.held_addr"]
reason = "Held from before the request rises and copied by the core side after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.reply_error", "u_apb.u_core.reply_rdata"]
reason = "Held from before the acknowledge rises and taken by the APB side after the synchronized acknowledge"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ctt_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "ctt_lane"
lef  = "build/eco/ctt_lane/views/ctt_lane.lef"
report = "build/eco/signoff/ctt_lane/report.json"
gds  = "build/eco/ctt_lane/final/ctt_lane.gds"
lib  = { slow = "build/eco/ctt_lane/views/ctt_lane_SS.lib", typical = "build/eco/ctt_lane/views/ctt_lane_TT.lib", fast = "build/eco/ctt_lane/views/ctt_lane_FF.lib" }
