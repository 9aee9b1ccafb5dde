# ----------------------------------------------------------------------------
# stages.mk : lane settings from clock tree to GDS
# ----------------------------------------------------------------------------
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# ============================================================================
# Corners
# ============================================================================
# Repair sees both corners from the tree on, as sign-off does.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Clock tree
# ============================================================================
# The tree step does not repair. The hook reads the constraints again once
# the tree stands, so that port budgets follow the mean register arrival.
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL            = $(LANE_FLOW)/post_cts.tcl
export LEVEL_SDC               = $(abspath $(LANE_FLOW)/../../constraints/ctt_lane.func.sdc)
export LEVEL_SHIFT_SDC         = $(abspath $(LANE_FLOW)/../../constraints/ctt_lane.shift.sdc)
export RX_CAPTURE_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export RX_CAPTURE_LEAD_PS      = 40
export RX_CAPTURE_BUFFER_PS    = 20

# Slack margins in ps. Hold inside the lane reads a few ps worse in flat
# timing than alone, so the margin keeps that in hand.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 12
export HOLD_AFTER_GLOBAL_ROUTE = 1

# ============================================================================
# Routing
# ============================================================================
export MIN_CLK_ROUTING_LAYER = M4
