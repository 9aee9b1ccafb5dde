# ----------------------------------------------------------------------------
# eco_flow.mk : ECO 1 layout stage on release 1.0's databases
# ----------------------------------------------------------------------------
# Release 1.0's build folders are only read. Every ECO file is written
# under build/eco/<level>, and the release macros of tools/flow.mk are
# called with BUILD_DIR pointed there.
ECO_LANE := $(ECO_DIR)/ctt_lane
ECO_TOP  := $(ECO_DIR)/ctt_top

ECO_LANE_RTL := $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO_SRC)/rtl/%,$(LANE_RTL))
ECO_TOP_RTL   = $(wildcard $(ECO_SRC)/rtl/*.sv)

.PHONY: eco-synth-lane eco-cones-lane eco-place-lane eco-repair-lane eco-route-lane \
        eco-final-lane eco-views-lane eco-lane \
        eco-synth-top eco-cones-top eco-place-top eco-repair-top eco-route-top \
        eco-final-top eco-views-top eco-top

# ============================================================================
# Content stamps of the ECO
# ============================================================================
# As tools/flow.mk's, but kept in each level's ECO folder so that release
# 1.0's stamps stay as they are. The patched sources are made before their
# checksums are taken.
# $(1) level folder, $(2) stamp name, $(3) input files
define eco_stamp
$(1)/stamps/$(2).sha256: FORCE $(ECO_SRC)/.done
	@mkdir -p $(1)/stamps
	@cd $(PROJECT_DIR) && sha256sum $$(sort $$(patsubst $(PROJECT_DIR)/%,%,$(3))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of ECO $(2) changed"; fi
endef

eco_stamp_file = $(1)/stamps/$(2).sha256

# ============================================================================
# Lane: synthesis of the patched RTL
# ============================================================================
# The synthesis macro of tools/flow.mk with release 1.0's settings, its
# build folder pointed at build/eco, so that the netlist lands in
# build/eco/ctt_lane/synth.
$(eval $(call eco_stamp,$(ECO_LANE),synth,$(ECO_LANE_RTL) $(LANE_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(ECO_LANE)/synth/ctt_lane.v: BUILD_DIR := $(ECO_DIR)
$(ECO_LANE)/synth/ctt_lane.v: $(call eco_stamp_file,$(ECO_LANE),synth)
	$(call synthesis,ctt_lane,$(ECO_LANE_RTL),,,u_rx_clk_mux rx_clk)

eco-synth-lane: $(ECO_LANE)/synth/ctt_lane.v

# ============================================================================
# Lane: the patch against release 1.0's routed database
# ============================================================================
# Release files enter only through content stamps, never as prerequisites,
# so that no release stage is remade from here.
ECO_LANE_RESULTS := $(ECO_LANE)/orfs/results/asap7/ctt_lane/base
RELEASE_LANE_ODB := $(LANE_RESULTS)/6_final.odb
RELEASE_LANE_V   := $(BUILD_DIR)/ctt_lane/synth/ctt_lane.v
ECO_LIBERTY      := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,R L, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))

# $(1) database, $(2) dump
define eco_dump
	env ECO_DB=$(1) ECO_DUMP=$(2) $(PLACE_ROUTE) -exit -threads $(THREADS) \
	    $(PROJECT_DIR)/flow/eco/dump.tcl > $(2:.txt=.log) 2>&1 || (tail -20 $(2:.txt=.log); false)
endef

# $(1) level folder, $(2) release netlist, $(3) Liberty, $(4) ends left out
define eco_cones
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_cones.py --release $(2) --new $(1)/synth/$(notdir $(2)) \
	    --routed $(1)/patch/start.txt --liberty $(3) --ignore $(4) \
	    --tcl $(1)/patch/patch.tcl --report $(1)/patch/patch.json > $(1)/patch/patch.log 2>&1 \
	    || (cat $(1)/patch/patch.log; false)
	cat $(1)/patch/patch.log
endef

$(eval $(call eco_stamp,$(ECO_LANE),start,$(RELEASE_LANE_ODB) $(PROJECT_DIR)/flow/eco/dump.tcl))

$(ECO_LANE_RESULTS)/eco_0_start.odb: $(call eco_stamp_file,$(ECO_LANE),start)
	mkdir -p $(ECO_LANE_RESULTS) $(ECO_LANE)/patch
	cp $(RELEASE_LANE_ODB) $@.new
	$(call eco_dump,$@.new,$(ECO_LANE)/patch/start.txt)
	mv $@.new $@

$(eval $(call eco_stamp,$(ECO_LANE),cones,$(RELEASE_LANE_V) $(PROJECT_DIR)/scripts/eco_cones.py))

$(ECO_LANE)/patch/patch.tcl: $(ECO_LANE)/synth/ctt_lane.v $(ECO_LANE_RESULTS)/eco_0_start.odb \
                             $(call eco_stamp_file,$(ECO_LANE),cones)
	$(call eco_cones,$(ECO_LANE),$(RELEASE_LANE_V),$(ECO_LIBERTY),"port:scan_out*")

$(eval $(call eco_stamp,$(ECO_LANE),patch,$(PROJECT_DIR)/flow/eco/patch.tcl))

$(ECO_LANE_RESULTS)/eco_3_grt.odb: BUILD_DIR := $(ECO_DIR)
$(ECO_LANE_RESULTS)/eco_3_grt.odb: $(ECO_LANE)/patch/patch.tcl $(call eco_stamp_file,$(ECO_LANE),patch)
	$(call constraints_stub,ctt_lane,1_2_yosys.sdc)
	$(call tree_constraints_stub,ctt_lane,5_1_grt.sdc)
	$(call orfs_stage_make,ctt_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/patch.tcl \
	    ECO_PATCH=$(ECO_LANE)/patch/patch.tcl RUN_LOG_NAME_STEM=eco_patch > $(ECO_LANE)/eco_patch.log 2>&1 \
	    || (tail -30 $(ECO_LANE)/eco_patch.log; false)
	grep "^ECO:" $(ECO_LANE)/eco_patch.log | grep -v placed

# New cells only: the start cells are held as they are while timing is
# repaired, and locked while the repair's buffers are legalized. Setup
# repair gets a hold margin just under zero, so that it pads no end that
# already meets hold. A hold repair at the release's 12 ps buffered 468
# scan and port paths that the patch never reached (RSZ-9495).
ECO_HOLD_MARGIN := -0.001

$(eval $(call eco_stamp,$(ECO_LANE),repair,$(PROJECT_DIR)/flow/eco/repair.tcl))

$(ECO_LANE_RESULTS)/5_1_grt.odb: BUILD_DIR := $(ECO_DIR)
$(ECO_LANE_RESULTS)/5_1_grt.odb: $(ECO_LANE_RESULTS)/eco_3_grt.odb $(call eco_stamp_file,$(ECO_LANE),repair)
	$(call orfs_stage_make,ctt_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/repair.tcl ECO_PREFIX=eco1_ \
	    HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	    RUN_LOG_NAME_STEM=eco_repair > $(ECO_LANE)/eco_repair.log 2>&1 \
	    || (tail -30 $(ECO_LANE)/eco_repair.log; false)
	grep -E "worst slack|RSZ-00(32|40|51)" $(ECO_LANE)/eco_repair.log
	$(call report_corners,ctt_lane,5_1_grt)

# ============================================================================
# Lane: routing, fill, final views
# ============================================================================
# The release flow's own stages from here on, in the ECO's work folder
$(ECO_LANE_RESULTS)/5_route.odb: BUILD_DIR := $(ECO_DIR)
$(ECO_LANE_RESULTS)/5_route.odb: $(ECO_LANE_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(ECO_LANE)/eco_route.log 2>&1 || (tail -30 $(ECO_LANE)/eco_route.log; false)
	$(call report_corners,ctt_lane,5_route)

# Each GDS write stamps the date, so the copy gets every date set to
# 1970-01-01, as the hand-off does, and two runs of the same layout give the
# same file.
ECO_LANE_FINAL := $(ECO_LANE)/final

$(ECO_LANE_FINAL)/ctt_lane.gds: BUILD_DIR := $(ECO_DIR)
$(ECO_LANE_FINAL)/ctt_lane.gds: $(ECO_LANE_RESULTS)/5_route.odb
	$(call orfs_stage_make,ctt_lane) do-finish do-gds > $(ECO_LANE)/eco_final.log 2>&1 \
	    || (tail -30 $(ECO_LANE)/eco_final.log; false)
	mkdir -p $(ECO_LANE_FINAL)
	cp $(ECO_LANE_RESULTS)/6_final.def $(ECO_LANE_FINAL)/ctt_lane.def
	cp $(ECO_LANE_RESULTS)/6_final.v $(ECO_LANE_FINAL)/ctt_lane.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(ECO_LANE_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_lane,6_final)

ECO_LANE_VIEWS := $(ECO_LANE)/views

$(eval $(call eco_stamp,$(ECO_LANE),views,$(PROJECT_DIR)/flow/views.tcl))

$(ECO_LANE_VIEWS)/ctt_lane_SS.lib: BUILD_DIR := $(ECO_DIR)
$(ECO_LANE_VIEWS)/ctt_lane_SS.lib: $(ECO_LANE_FINAL)/ctt_lane.gds $(call eco_stamp_file,$(ECO_LANE),views)
	mkdir -p $(ECO_LANE_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_lane) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(ECO_LANE_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(ECO_LANE_VIEWS)/views_$${view##*:}.log 2>&1 || exit 1; \
	done

eco-cones-lane: $(ECO_LANE)/patch/patch.tcl
eco-place-lane: $(ECO_LANE_RESULTS)/eco_3_grt.odb
eco-repair-lane: $(ECO_LANE_RESULTS)/5_1_grt.odb
eco-route-lane: $(ECO_LANE_RESULTS)/5_route.odb
eco-final-lane: $(ECO_LANE_FINAL)/ctt_lane.gds
eco-views-lane: $(ECO_LANE_VIEWS)/ctt_lane_SS.lib
eco-lane: eco-views-lane

# ============================================================================
# Top: synthesis of the patched RTL
# ============================================================================
# The top reads the lane as a macro from the ECO lane's views, and merges
# the ECO lane's GDS.
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/ctt_top/base
RELEASE_TOP_ODB := $(TOP_RESULTS)/6_final.odb
RELEASE_TOP_V   := $(BUILD_DIR)/ctt_top/synth/ctt_top.v
ECO_TOP_LIBERTY := $(ECO_LIBERTY) $(TOP_SRAM_LIBS) $(ECO_LANE_VIEWS)/ctt_lane_SS.lib
ECO_TOP_GDS      = ADDITIONAL_GDS=$(ECO_LANE_FINAL)/ctt_lane.gds

$(eval $(call eco_stamp,$(ECO_TOP),synth,$(ECO_TOP_RTL) $(TOP_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(ECO_TOP)/synth/ctt_top.v: BUILD_DIR := $(ECO_DIR)
$(ECO_TOP)/synth/ctt_top.v: $(call eco_stamp_file,$(ECO_TOP),synth)
	$(call synthesis,ctt_top,$(ECO_TOP_RTL),ctt_lane,$(TOP_MACROS),)

eco-synth-top: $(ECO_TOP)/synth/ctt_top.v

# ============================================================================
# Top: the patch against release 1.0's routed database
# ============================================================================
$(eval $(call eco_stamp,$(ECO_TOP),start,$(RELEASE_TOP_ODB) $(PROJECT_DIR)/flow/eco/dump.tcl))

$(ECO_TOP_RESULTS)/eco_0_start.odb: $(call eco_stamp_file,$(ECO_TOP),start)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/patch
	cp $(RELEASE_TOP_ODB) $@.new
	$(call eco_dump,$@.new,$(ECO_TOP)/patch/start.txt)
	mv $@.new $@

$(eval $(call eco_stamp,$(ECO_TOP),cones,$(RELEASE_TOP_V) $(PROJECT_DIR)/scripts/eco_cones.py))

$(ECO_TOP)/patch/patch.tcl: $(ECO_TOP)/synth/ctt_top.v $(ECO_TOP_RESULTS)/eco_0_start.odb \
                            $(ECO_LANE_VIEWS)/ctt_lane_SS.lib $(call eco_stamp_file,$(ECO_TOP),cones)
	$(call eco_cones,$(ECO_TOP),$(RELEASE_TOP_V),$(ECO_TOP_LIBERTY),"port:scan_out*" "macro:*/scan_in*")

$(eval $(call eco_stamp,$(ECO_TOP),patch,$(PROJECT_DIR)/flow/eco/patch.tcl))

$(ECO_TOP_RESULTS)/eco_3_grt.odb: BUILD_DIR := $(ECO_DIR)
$(ECO_TOP_RESULTS)/eco_3_grt.odb: export LANE_VIEWS := $(ECO_LANE_VIEWS)
$(ECO_TOP_RESULTS)/eco_3_grt.odb: $(ECO_TOP)/patch/patch.tcl $(call eco_stamp_file,$(ECO_TOP),patch)
	$(call constraints_stub,ctt_top,1_2_yosys.sdc)
	$(call tree_constraints_stub,ctt_top,5_1_grt.sdc)
	$(call orfs_stage_make,ctt_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/patch.tcl \
	    ECO_PATCH=$(ECO_TOP)/patch/patch.tcl RUN_LOG_NAME_STEM=eco_patch > $(ECO_TOP)/eco_patch.log 2>&1 \
	    || (tail -30 $(ECO_TOP)/eco_patch.log; false)
	grep "^ECO:" $(ECO_TOP)/eco_patch.log | grep -v placed

$(eval $(call eco_stamp,$(ECO_TOP),repair,$(PROJECT_DIR)/flow/eco/repair.tcl))

$(ECO_TOP_RESULTS)/5_1_grt.odb: BUILD_DIR := $(ECO_DIR)
$(ECO_TOP_RESULTS)/5_1_grt.odb: export LANE_VIEWS := $(ECO_LANE_VIEWS)
$(ECO_TOP_RESULTS)/5_1_grt.odb: $(ECO_TOP_RESULTS)/eco_3_grt.odb $(call eco_stamp_file,$(ECO_TOP),repair)
	$(call orfs_stage_make,ctt_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco/repair.tcl ECO_PREFIX=eco1_ \
	    HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	    RUN_LOG_NAME_STEM=eco_repair > $(ECO_TOP)/eco_repair.log 2>&1 \
	    || (tail -30 $(ECO_TOP)/eco_repair.log; false)
	grep -E "worst slack|RSZ-00(32|40|51)" $(ECO_TOP)/eco_repair.log
	$(call report_corners,ctt_top,5_1_grt)

# ============================================================================
# Top: routing, fill, final views
# ============================================================================
# The release's routed timing repair runs over the whole top and is left
# out, so that no start cell changes.
$(ECO_TOP_RESULTS)/5_route.odb: BUILD_DIR := $(ECO_DIR)
$(ECO_TOP_RESULTS)/5_route.odb: export LANE_VIEWS := $(ECO_LANE_VIEWS)
$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_TOP_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(ECO_TOP)/eco_route.log 2>&1 || (tail -30 $(ECO_TOP)/eco_route.log; false)
	$(call report_corners,ctt_top,5_route)

ECO_TOP_FINAL := $(ECO_TOP)/final

$(ECO_TOP_FINAL)/ctt_top.gds: BUILD_DIR := $(ECO_DIR)
$(ECO_TOP_FINAL)/ctt_top.gds: export LANE_VIEWS := $(ECO_LANE_VIEWS)
$(ECO_TOP_FINAL)/ctt_top.gds: $(ECO_TOP_RESULTS)/5_route.odb $(ECO_LANE_FINAL)/ctt_lane.gds
	$(call orfs_stage_make,ctt_top) $(ECO_TOP_GDS) do-finish do-gds > $(ECO_TOP)/eco_final.log 2>&1 \
	    || (tail -30 $(ECO_TOP)/eco_final.log; false)
	mkdir -p $(ECO_TOP_FINAL)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/ctt_top.def
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/ctt_top.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(ECO_TOP_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_top,6_final)

ECO_TOP_VIEWS := $(ECO_TOP)/views

$(eval $(call eco_stamp,$(ECO_TOP),views,$(PROJECT_DIR)/flow/views.tcl))

$(ECO_TOP_VIEWS)/ctt_top_SS.lib: BUILD_DIR := $(ECO_DIR)
$(ECO_TOP_VIEWS)/ctt_top_SS.lib: export LANE_VIEWS := $(ECO_LANE_VIEWS)
$(ECO_TOP_VIEWS)/ctt_top_SS.lib: $(ECO_TOP_FINAL)/ctt_top.gds $(call eco_stamp_file,$(ECO_TOP),views)
	mkdir -p $(ECO_TOP_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_top) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(ECO_LANE_VIEWS)/ctt_lane_$${view##*:}.lib" \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(ECO_TOP_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(ECO_TOP_VIEWS)/views_$${view##*:}.log 2>&1 || exit 1; \
	done

eco-cones-top: $(ECO_TOP)/patch/patch.tcl
eco-place-top: $(ECO_TOP_RESULTS)/eco_3_grt.odb
eco-repair-top: $(ECO_TOP_RESULTS)/5_1_grt.odb
eco-route-top: $(ECO_TOP_RESULTS)/5_route.odb
eco-final-top: $(ECO_TOP_FINAL)/ctt_top.gds
eco-views-top: $(ECO_TOP_VIEWS)/ctt_top_SS.lib
eco-top: eco-views-top
