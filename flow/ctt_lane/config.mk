# ----------------------------------------------------------------------------
# config.mk : layout settings of the lane partition
# ----------------------------------------------------------------------------
LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(abspath $(LANE_FLOW)/..)

export DESIGN_NAME     = ctt_lane
export DESIGN_NICKNAME = ctt_lane
export PLATFORM        = asap7

# ============================================================================
# Libraries
# ============================================================================
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

# ============================================================================
# Floorplan
# ============================================================================
# The outline is derived from the netlist in the floorplan hook, so this
# figure only satisfies the flow's own checks.
export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 0.6
export CORE_MARGIN       = 1.08

export PRE_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Power grid
# ============================================================================
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY                 = 0.66
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/post_global_place_skip_io.tcl

export SKIP_REPORT_METRICS = 0
