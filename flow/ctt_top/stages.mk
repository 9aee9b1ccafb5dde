# ----------------------------------------------------------------------------
# stages.mk : block settings from clock tree to GDS
# ----------------------------------------------------------------------------
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# ============================================================================
# Corners
# ============================================================================
# Repair sees both corners from the tree on, as sign-off does. The lanes
# come in with their routed views of each corner.
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ctt_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/ctt_lane_FF.lib

# ============================================================================
# Clock tree
# ============================================================================
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export LEVEL_SDC              = $(abspath $(TOP_FLOW)/../../constraints/ctt_top.func.sdc)
export LEVEL_SHIFT_SDC        = $(abspath $(TOP_FLOW)/../../constraints/ctt_top.shift.sdc)
export SRAM_MASTERS           = $(SRAMS)
export CLOCK_PORT_BUFFER      = BUFx4f_ASAP7_75t_L
export SHIFT_DELAY_CELL       = BUFx2_ASAP7_75t_R
export SHIFT_BALANCE_PS       = 20
export SRAM_CLOCK_LEAD_PS        = 30
export SRAM_CLOCK_BUFFER         = BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_PS      = 18
export SRAM_CLOCK_WIRE_PS_PER_UM = 0.1
export SRAM_CLOCK_REACH_UM       = 200
export SRAM_CLOCK_ROUNDS         = 12
export SRAM_CLOCK_TOLERANCE_PS   = 5
export SRAM_CLOCK_DELAY_PS       = 25

# Slack margins in ps
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10
export HOLD_AFTER_GLOBAL_ROUTE = 1

# ============================================================================
# Routing and GDS
# ============================================================================
# Signals route on M1 to M7. M8 and M9 carry the supply mesh alone.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/pre_final_report.tcl

export ADDITIONAL_GDS  = $(abspath $(TOP_FLOW)/../../build/ctt_lane/final/ctt_lane.gds)
export GDS_ALLOW_EMPTY = fake.*
