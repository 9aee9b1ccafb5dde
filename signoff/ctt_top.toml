# ----------------------------------------------------------------------------
# ctt_top.toml : sign-off configuration of the block top
# ----------------------------------------------------------------------------
include = "signoff/ctt_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ctt_top/synth/ctt_top.v"
def   = "build/ctt_top/final/ctt_top.def"
gds   = "build/ctt_top/final/ctt_top.gds"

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
lef  = "build/ctt_lane/views/ctt_lane.lef"
gds  = "build/ctt_lane/final/ctt_lane.gds"
lib  = { slow = "build/ctt_lane/views/ctt_lane_SS.lib", typical = "build/ctt_lane/views/ctt_lane_TT.lib", fast = "build/ctt_lane/views/ctt_lane_FF.lib" }
