# ----------------------------------------------------------------------------
# ctt_lane.toml : sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/ctt_lane.limits.toml"
design  = "designs/ctt_lane.json"

[files]
synth = "build/ctt_lane/synth/ctt_lane.v"
def   = "build/ctt_lane/final/ctt_lane.def"
gds   = "build/ctt_lane/final/ctt_lane.gds"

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
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ctt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_lane.shift.sdc"]
