# ----------------------------------------------------------------------------
# ctt_top_eco3.toml : sign-off of the block top after ECO 3
# ----------------------------------------------------------------------------
include = ["signoff/ctt_top.limits.toml", "signoff/ctt_top.feeds.toml"]
design  = "build/eco3/src/design.json"
patience = 4

[files]
synth = "build/eco2/ctt_top/synth/ctt_top.v"
def   = "build/eco3/ctt_top/final/ctt_top.def"
gds   = "build/eco3/ctt_top/final/ctt_top.gds"

# ============================================================================
# ECO
# ============================================================================
# ECO 3 changes the lane alone. The top's layout is release 1.2's fixed top:
# its DEF and netlist equal release 1.2's byte for byte (make
# eco3-top-unchanged), and only the lane's views and GDS are new. The
# configuration has no [frozen] table and no goals on changed cells, since
# the sign-off command takes no start that equals the final layout.

# The supply feed points are generated from the routed layouts (make feeds-eco3)
[[rebuilt]]
committed = "signoff/ctt_top.feeds.toml"
built     = "build/eco3/feeds/ctt_top.feeds.toml"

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
lef  = "build/eco3/ctt_lane/views/ctt_lane.lef"
report = "build/eco3/signoff/ctt_lane/report.json"
gds  = "build/eco3/ctt_lane/final/ctt_lane.gds"
lib  = { slow = "build/eco3/ctt_lane/views/ctt_lane_SS.lib", typical = "build/eco3/ctt_lane/views/ctt_lane_TT.lib", fast = "build/eco3/ctt_lane/views/ctt_lane_FF.lib" }
