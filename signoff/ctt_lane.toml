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
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/ctt_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctt_lane.shift.sdc"]
