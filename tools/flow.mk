# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout targets of both levels
# ----------------------------------------------------------------------------
PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR    := $(PROJECT_DIR)/build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

SYNTHESIS    := gatesyn
PLACE_ROUTE  := /usr/local/bin/laypnr

LANE_RTL := $(addprefix $(PROJECT_DIR)/rtl/, ctt_pkg.sv ctt_clock_gate.sv ctt_clock_mux.sv \
            ctt_reset_sync.sv ctt_sync.sv lane_rx.sv lane_ebuf.sv lane_unpack.sv \
            lane_history.sv lane_fit.sv nr_recip.sv ctt_lane.sv)
TOP_RTL  := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
TOP_MACROS := fakeram7_64x256 fakeregfile_64x64 fakeram_256x128

SHARED_SDC := $(addprefix $(PROJECT_DIR)/constraints/, ocv.sdc ports.sdc scan_func.sdc)
LANE_SDC   := $(SHARED_SDC) $(wildcard $(PROJECT_DIR)/constraints/ctt_lane.*.sdc)
TOP_SDC    := $(SHARED_SDC) $(PROJECT_DIR)/constraints/macros.sdc \
              $(filter-out %/ctt_top.flat.sdc,$(wildcard $(PROJECT_DIR)/constraints/ctt_top.*.sdc))

.PHONY: synth-lane floorplan-lane place-lane abstract-lane synth-top floorplan-top place-top \
        cts-lane grt-lane route-lane final-lane views-lane \
        cts-top grt-top route-top final-top views-top

# ============================================================================
# Content stamps
# ============================================================================
# A stage is redone when the content of its inputs changes, not their dates,
# because every checkout gives the files new dates. A stamp holds the
# checksums of one stage's inputs and is rewritten only when they differ.
STAMP_DIR := $(BUILD_DIR)/stamps

# $(1) stamp name, $(2) input files
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@cd $(PROJECT_DIR) && sha256sum $(sort $(patsubst $(PROJECT_DIR)/%,%,$(2))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

stamp = $(STAMP_DIR)/$(1).sha256

# ============================================================================
# Synthesis
# ============================================================================
# $(1) level, $(2) RTL, $(3) black boxes, $(4) macros, $(5) clock muxes
define synthesis
	mkdir -p $(BUILD_DIR)/$(1)/synth
	cd $(PROJECT_DIR) && env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) \
	    SYNTH_OUT=$(BUILD_DIR)/$(1)/synth SYNTH_THREADS=$(THREADS) SYNTH_VTS="R L" \
	    SYNTH_EFFORT=2 SYNTH_SDC=constraints/$(1).func.sdc SYNTH_RTL="$(2)" \
	    SYNTH_BLACKBOX="$(3)" SYNTH_MACROS="$(4)" SYNTH_MUX_CLOCKS="$(5)" \
	    $(SYNTHESIS) tools/synth.tcl > $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$(1)/synth/synth.log; false)
	grep "FLOW-040" $(BUILD_DIR)/$(1)/synth/synth.log
endef

$(eval $(call content_stamp,synth-lane,$(LANE_RTL) $(LANE_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(BUILD_DIR)/ctt_lane/synth/ctt_lane.v: $(call stamp,synth-lane)
	$(call synthesis,ctt_lane,$(LANE_RTL),,,u_rx_clk_mux rx_clk)

synth-lane: $(BUILD_DIR)/ctt_lane/synth/ctt_lane.v

# The lane stays a black box, placed later from its own layout's views
$(eval $(call content_stamp,synth-top,$(TOP_RTL) $(TOP_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(BUILD_DIR)/ctt_top/synth/ctt_top.v: $(call stamp,synth-top)
	$(call synthesis,ctt_top,$(TOP_RTL),ctt_lane,$(TOP_MACROS),)

synth-top: $(BUILD_DIR)/ctt_top/synth/ctt_top.v

# ============================================================================
# Layout stages
# ============================================================================
# The stock flow of OpenROAD-flow-scripts runs each stage in the place and
# route tool and writes its database. Synthesis is ours, so its netlist and
# a constraints file that sources the project's own are handed in as the
# results of the flow's synthesis step.
# $(1) level
orfs_results = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
orfs_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
               WORK_HOME=$(BUILD_DIR)/$(1)/orfs FLOW_HOME=$(FLOW_HOME) \
               OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(THREADS) \
               DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# Every stage reads the project's constraints afresh in place of the copy
# that the flow writes, because the scan swap rebuilds the flops that the
# crossing exceptions name.
# $(1) level, $(2) stage constraint files
define constraints_stub
	for file in $(2); do \
	    echo "source $(PROJECT_DIR)/constraints/$(1).func.sdc" > $(call orfs_results,$(1))/$$file; \
	done
endef

# $(1) level
define hand_over
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v
	$(call constraints_stub,$(1),1_2_yosys.sdc)
endef

# $(1) level, $(2) stage database
define write_views
	env STAGE_ODB=$(call orfs_results,$(1))/$(2).odb STAGE_DEF=$(BUILD_DIR)/$(1)/$(2).def \
	    STAGE_VERILOG=$(BUILD_DIR)/$(1)/$(2).v \
	    $(PLACE_ROUTE) -exit -threads $(THREADS) $(PROJECT_DIR)/flow/write_def.tcl \
	    > $(BUILD_DIR)/$(1)/$(2).def.log 2>&1
endef

LANE_RESULTS := $(call orfs_results,ctt_lane)
STAGE_FLOW   := $(addprefix $(PROJECT_DIR)/flow/, scan_rules.tcl scan_swap.tcl scan_stitch.tcl groups.tcl)
LANE_STAGE_FLOW := $(addprefix $(PROJECT_DIR)/flow/, ctt_lane/stages.mk ctt_lane/pre_cts.tcl \
                   ctt_lane/post_cts.tcl repair_after_tree.tcl tree_constraints.tcl)
LANE_FLOW    := $(filter-out $(LANE_STAGE_FLOW),$(wildcard $(PROJECT_DIR)/flow/ctt_lane/*)) $(STAGE_FLOW)

$(eval $(call content_stamp,floorplan-lane,$(LANE_FLOW)))

$(LANE_RESULTS)/2_floorplan.odb: $(BUILD_DIR)/ctt_lane/synth/ctt_lane.v $(call stamp,floorplan-lane)
	$(call hand_over,ctt_lane)
	$(call orfs_make,ctt_lane) do-1_synth
	$(call constraints_stub,ctt_lane,1_synth.sdc)
	$(call orfs_make,ctt_lane) do-floorplan
	$(call constraints_stub,ctt_lane,2_1_floorplan.sdc 2_floorplan.sdc)
	$(call write_views,ctt_lane,2_floorplan)

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call orfs_make,ctt_lane) do-place
	$(call constraints_stub,ctt_lane,3_place.sdc)
	$(call orfs_make,ctt_lane) do-3_6_place_repair_timing
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call write_views,ctt_lane,3_place)
	$(call report_stage,ctt_lane,3_place)

# $(1) level, $(2) stage
define report_stage
	$(call orfs_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_stage.tcl \
	    REPORT_STAGE=$(2) REPORT_DIR=$(BUILD_DIR)/$(1)/reports RUN_LOG_NAME_STEM=report_$(2) \
	    > $(BUILD_DIR)/$(1)/report_$(2).log 2>&1
	cat $(BUILD_DIR)/$(1)/reports/$(2)_timing.txt $(BUILD_DIR)/$(1)/reports/$(2)_groups.txt
endef

LANE_ABSTRACT := $(BUILD_DIR)/ctt_lane/abstract

# Placed views, for a first look at the top before the lane is routed. One
# session a corner, so that each view has its own corner's delays
$(eval $(call content_stamp,abstract-lane,$(PROJECT_DIR)/flow/abstract.tcl))

$(LANE_ABSTRACT)/ctt_lane.lef: $(LANE_RESULTS)/3_place.odb $(call stamp,abstract-lane)
	mkdir -p $(LANE_ABSTRACT)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_lane) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/abstract.tcl \
	        ABSTRACT_STAGE=3_place ABSTRACT_CORNER=$${view##*:} ABSTRACT_DIR=$(LANE_ABSTRACT) \
	        RUN_LOG_NAME_STEM=abstract_$${view##*:} > $(LANE_ABSTRACT)/abstract_$${view##*:}.log 2>&1 || exit 1; \
	done

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: $(LANE_RESULTS)/3_place.odb
abstract-lane: $(LANE_ABSTRACT)/ctt_lane.lef

# ============================================================================
# Layout stages after placement
# ============================================================================
# From the clock tree on, each level runs with stages.mk, which adds both
# corners and the hooks of the later stages to the placement settings.
# $(1) level
orfs_stage_make = $(subst /config.mk,/stages.mk,$(call orfs_make,$(1)))

# Behind the tree both modes are read, with port budgets counted from the
# mean register arrival.
# $(1) level, $(2) stage constraint files
define tree_constraints_stub
	for file in $(2); do \
	    echo "source $(PROJECT_DIR)/flow/tree_constraints.tcl" > $(call orfs_results,$(1))/$$file; \
	done
endef

# $(1) level, $(2) stage
define report_corners
	$(call orfs_stage_make,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_corners.tcl \
	    REPORT_STAGE=$(2) REPORT_DIR=$(BUILD_DIR)/$(1)/reports RUN_LOG_NAME_STEM=report_$(2) \
	    > $(BUILD_DIR)/$(1)/report_$(2).log 2>&1
	cat $(BUILD_DIR)/$(1)/reports/$(2)_corners.txt
endef

# The tree builder bounds skew, aims at sharp clock edges and takes its
# cells from the low threshold voltage.
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                 BUFx16f_ASAP7_75t_L
LANE_CTS_ARGS := -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} -max_skew 40 -max_slew 52

$(eval $(call content_stamp,cts-lane,$(LANE_STAGE_FLOW)))

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(call stamp,cts-lane)
	$(call orfs_stage_make,ctt_lane) CTS_ARGS="$(LANE_CTS_ARGS)" do-cts
	$(call tree_constraints_stub,ctt_lane,4_cts.sdc)
	$(call report_corners,ctt_lane,4_cts)

$(eval $(call content_stamp,grt-lane,$(PROJECT_DIR)/tools/hooks/hold_missed_only.tcl))

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(call stamp,grt-lane)
	$(call orfs_stage_make,ctt_lane) PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/tools/hooks/hold_missed_only.tcl \
	    do-5_1_grt
	$(call tree_constraints_stub,ctt_lane,5_1_grt.sdc)
	$(call report_corners,ctt_lane,5_1_grt)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report_corners,ctt_lane,5_route)

LANE_FINAL := $(BUILD_DIR)/ctt_lane/final

$(LANE_FINAL)/ctt_lane.gds: $(LANE_RESULTS)/5_route.odb
	$(call orfs_stage_make,ctt_lane) do-finish do-gds
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/ctt_lane.def
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/ctt_lane.v
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/ctt_lane.gds
	$(call report_corners,ctt_lane,6_final)

# One session a corner from the routed lane, so that each view has its own
# corner's delays
LANE_VIEWS := $(BUILD_DIR)/ctt_lane/views

$(eval $(call content_stamp,views-lane,$(PROJECT_DIR)/flow/views.tcl))

$(LANE_VIEWS)/ctt_lane_SS.lib: $(LANE_FINAL)/ctt_lane.gds $(call stamp,views-lane)
	mkdir -p $(LANE_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_lane) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(LANE_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(LANE_VIEWS)/views_$${view##*:}.log 2>&1 || exit 1; \
	done

cts-lane: $(LANE_RESULTS)/4_cts.odb
grt-lane: $(LANE_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/5_route.odb
final-lane: $(LANE_FINAL)/ctt_lane.gds
views-lane: $(LANE_VIEWS)/ctt_lane_SS.lib

TOP_RESULTS := $(call orfs_results,ctt_top)
TOP_STAGE_FLOW := $(addprefix $(PROJECT_DIR)/flow/, ctt_top/stages.mk ctt_top/pre_cts.tcl \
                  ctt_top/post_cts.tcl ctt_top/pre_final_report.tcl repair_after_tree.tcl \
                  tree_constraints.tcl)
TOP_FLOW    := $(filter-out $(TOP_STAGE_FLOW),$(wildcard $(PROJECT_DIR)/flow/ctt_top/*)) $(STAGE_FLOW)

$(eval $(call content_stamp,floorplan-top,$(TOP_FLOW)))

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD_DIR)/ctt_top/synth/ctt_top.v $(LANE_VIEWS)/ctt_lane_SS.lib \
                                $(call stamp,floorplan-top)
	$(call hand_over,ctt_top)
	$(call orfs_make,ctt_top) do-1_synth
	$(call constraints_stub,ctt_top,1_synth.sdc)
	$(call orfs_make,ctt_top) do-floorplan
	$(call constraints_stub,ctt_top,2_1_floorplan.sdc 2_floorplan.sdc)
	$(call write_views,ctt_top,2_floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs_make,ctt_top) do-place
	$(call constraints_stub,ctt_top,3_place.sdc)
	$(call orfs_make,ctt_top) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call write_views,ctt_top,3_place)
	$(call report_stage,ctt_top,3_place)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb

TOP_CTS_ARGS := -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} -max_skew 60 -max_slew 52

$(eval $(call content_stamp,cts-top,$(TOP_STAGE_FLOW)))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,cts-top)
	$(call orfs_stage_make,ctt_top) CTS_ARGS="$(TOP_CTS_ARGS)" do-cts
	$(call tree_constraints_stub,ctt_top,4_cts.sdc)
	$(call report_corners,ctt_top,4_cts)

$(eval $(call content_stamp,grt-top,$(addprefix $(PROJECT_DIR)/tools/hooks/, \
                                     ctt_top_pre_global_route.tcl hold_missed_only.tcl)))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,grt-top)
	$(call orfs_stage_make,ctt_top) PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/tools/hooks/ctt_top_pre_global_route.tcl \
	    do-5_1_grt
	$(call tree_constraints_stub,ctt_top,5_1_grt.sdc)
	$(call report_corners,ctt_top,5_1_grt)

# The routed top gets a timing ECO on its own extraction before fill
TOP_ECO := $(PROJECT_DIR)/tools/hooks/ctt_top_routed_eco.tcl

$(eval $(call content_stamp,route-top,$(TOP_ECO)))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,route-top)
	$(call orfs_stage_make,ctt_top) POST_DETAIL_ROUTE_TCL=$(TOP_ECO) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
	    do-5_2_route
	$(call orfs_stage_make,ctt_top) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report_corners,ctt_top,5_route)

TOP_FINAL := $(BUILD_DIR)/ctt_top/final

# The lanes' GDS is merged into the block's
$(TOP_FINAL)/ctt_top.gds: $(TOP_RESULTS)/5_route.odb $(LANE_FINAL)/ctt_lane.gds
	$(call orfs_stage_make,ctt_top) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/ctt_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/ctt_top.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/ctt_top.gds
	$(call report_corners,ctt_top,6_final)

# Hand-off views of the block, one session a corner as for the lane
TOP_VIEWS     := $(BUILD_DIR)/ctt_top/views
TOP_SRAM_LIBS := $(foreach sram,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

$(TOP_VIEWS)/ctt_top_SS.lib: $(TOP_FINAL)/ctt_top.gds $(call stamp,views-lane)
	mkdir -p $(TOP_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_top) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(LANE_VIEWS)/ctt_lane_$${view##*:}.lib" \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(TOP_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(TOP_VIEWS)/views_$${view##*:}.log 2>&1 || exit 1; \
	done

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_FINAL)/ctt_top.gds
views-top: $(TOP_VIEWS)/ctt_top_SS.lib

# ============================================================================
# Floorplan and scan checks
# ============================================================================
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TOP_LEFS  := $(CELL_LEFS) $(foreach sram,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(sram).lef) \
             $(LANE_VIEWS)/ctt_lane.lef

# $(1) level, $(2) LEF files, $(3) DEF, $(4) log
define check_floorplan
	env CHECK_LEVEL=$(1) CHECK_LEFS="$(2)" CHECK_DEF=$(3) \
	    CHECK_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	    $(PLACE_ROUTE) -exit -threads $(THREADS) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	    > $(4) 2>&1; status=$$?; grep -E "^(PASS|FAIL)|checks" $(4); exit $$status
endef

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-bad

check-floorplan-lane: $(LANE_RESULTS)/3_place.odb
	$(call check_floorplan,ctt_lane,$(CELL_LEFS),$(BUILD_DIR)/ctt_lane/3_place.def,$(BUILD_DIR)/ctt_lane/check_floorplan.log)

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(call check_floorplan,ctt_top,$(TOP_LEFS),$(BUILD_DIR)/ctt_top/3_place.def,$(BUILD_DIR)/ctt_top/check_floorplan.log)

# The check must fail on a copy of the placed block with lane 4 turned to
# R0, which it finds as a wrong orientation on the south edge.
check-floorplan-bad: $(TOP_RESULTS)/3_place.odb
	sed -E 's/^( *- u_lane4 ctt_lane .*\) )FS ;/\1N ;/' $(BUILD_DIR)/ctt_top/3_place.def \
	    > $(BUILD_DIR)/ctt_top/3_place_bad.def
	grep -q "^ *- u_lane4 ctt_lane .* N ;" $(BUILD_DIR)/ctt_top/3_place_bad.def
	if ($(call check_floorplan,ctt_top,$(TOP_LEFS),$(BUILD_DIR)/ctt_top/3_place_bad.def,$(BUILD_DIR)/ctt_top/check_floorplan_bad.log)); \
	then echo "check_floorplan passed a bad layout"; false; \
	else grep -q "^FAIL   u_lane4" $(BUILD_DIR)/ctt_top/check_floorplan_bad.log && echo "check_floorplan failed the bad layout as it must"; fi
