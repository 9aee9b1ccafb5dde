# ----------------------------------------------------------------------------
# config.mk : layout settings of the block top
# ----------------------------------------------------------------------------
TOP_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(abspath $(TOP_FLOW)/..)

# The lane's views come from its own layout under the build folder
LANE_VIEWS ?= $(abspath $(TOP_FLOW)/../../build/ctt_lane/views)

export DESIGN_NAME     = ctt_top
export DESIGN_NICKNAME = ctt_top
export PLATFORM        = asap7

# ============================================================================
# Libraries and macros
# ============================================================================
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

SRAMS = fakeram7_64x256 fakeregfile_64x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(LANE_VIEWS)/ctt_lane.lef
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
                         $(LANE_VIEWS)/ctt_lane_SS.lib

# ============================================================================
# Floorplan
# ============================================================================
# The outline is derived from the lane's size in the floorplan hook.
export CORE_UTILIZATION  = 40
export CORE_ASPECT_RATIO = 0.45
export CORE_MARGIN       = 2.16

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/post_floorplan.tcl
export PRE_TAPCELL_TCL     = $(TOP_FLOW)/pre_tapcell.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Power grid
# ============================================================================
export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/post_global_place_skip_io.tcl
