# ----------------------------------------------------------------------------
# eco3_fix.mk : ECO 3's metal-only fix on the lane's spare layout
# ----------------------------------------------------------------------------
# Included after tools/eco2_flow.mk, tools/eco2_fix.mk and eco/eco3.mk.
# Release 1.2's build folders under build/eco2 are only read, through
# content stamps. Every file of this stage is written under build/eco3.
ECO3_LANE     := $(ECO3_DIR)/ctt_lane
ECO3_TOP      := $(ECO3_DIR)/ctt_top
ECO3_LANE_RTL := $(patsubst $(PROJECT_DIR)/rtl/%,$(ECO3_SRC)/rtl/%,$(LANE_RTL))

.PHONY: eco3-synth-lane eco3-patch-lane eco3-patch-lane-bad eco3-metal-lane eco3-route-lane \
        eco3-fix-lane eco3-views-lane eco3-final-top eco3-views-top eco3-layouts

# ============================================================================
# Lane: synthesis of the patched RTL
# ============================================================================
# Release 1.0's settings, with the build folder pointed at build/eco3. The
# netlist follows the lane's RTL and the RTL patches alone, so that a change
# of a testbench patch leaves the layout as it is.
$(eval $(call content_stamp,eco3-synth-lane,$(LANE_RTL) $(filter %_rtl.patch,$(ECO3_PATCHES)) \
                                            $(LANE_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(ECO3_LANE)/synth/ctt_lane.v: BUILD_DIR := $(ECO3_DIR)
$(ECO3_LANE)/synth/ctt_lane.v: $(call stamp,eco3-synth-lane) | $(ECO3_SRC)/.done
	$(call synthesis,ctt_lane,$(ECO3_LANE_RTL),,,u_rx_clk_mux rx_clk)

eco3-synth-lane: $(ECO3_LANE)/synth/ctt_lane.v

# ============================================================================
# Lane: metal-only fix on the spare layout
# ============================================================================
# The patch is cut from the new netlist by scripts/eco_spares.py and mapped
# onto the lane's spares, as ECO 2 did at the top. Antenna repair after
# routing is off, since its diodes would be new cells, and the fillers are
# never touched.
ECO3_FIX_RESULTS := $(ECO3_LANE)/orfs/results/asap7/ctt_lane/base
ECO3_SPARE_LANE  := $(SPARE_LANE_RESULTS)/6_final.odb
ECO3_FIX_OUT     := $(ECO3_LANE)/final
ECO3_LANE_IGNORE := "port:scan_out*" "register:scan_lockup_*"

$(eval $(call content_stamp,eco3-fix-start,$(ECO3_SPARE_LANE) $(PROJECT_DIR)/flow/eco/dump.tcl))

$(ECO3_FIX_RESULTS)/eco_0_start.odb: $(call stamp,eco3-fix-start)
	mkdir -p $(ECO3_FIX_RESULTS) $(ECO3_LANE)/patch
	cp $(ECO3_SPARE_LANE) $@.new
	$(call eco_dump,$@.new,$(ECO3_LANE)/patch/start.txt)
	mv $@.new $@

$(eval $(call content_stamp,eco3-fix-patch,$(PROJECT_DIR)/scripts/eco_spares.py $(PROJECT_DIR)/scripts/eco_cones.py))

$(ECO3_LANE)/patch/patch.tcl: $(ECO3_LANE)/synth/ctt_lane.v $(ECO3_FIX_RESULTS)/eco_0_start.odb \
                                 $(call stamp,eco3-fix-patch)
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_spares.py --new $(ECO3_LANE)/synth/ctt_lane.v \
	    --routed $(ECO3_LANE)/patch/start.txt --liberty $(ECO_LIBERTY) --ignore $(ECO3_LANE_IGNORE) \
	    --tcl $@.new --report $(ECO3_LANE)/patch/patch.json > $(ECO3_LANE)/patch/patch.log 2>&1 \
	    || (cat $(ECO3_LANE)/patch/patch.log; false)
	cat $(ECO3_LANE)/patch/patch.log
	mv $@.new $@

eco3-patch-lane: $(ECO3_LANE)/patch/patch.tcl

$(eval $(call content_stamp,eco3-fix-metal,$(PROJECT_DIR)/flow/eco2/metal.tcl))

$(ECO3_FIX_RESULTS)/5_1_grt.odb: BUILD_DIR := $(ECO3_DIR)
$(ECO3_FIX_RESULTS)/5_1_grt.odb: $(ECO3_LANE)/patch/patch.tcl $(call stamp,eco3-fix-metal)
	$(call constraints_stub,ctt_lane,1_2_yosys.sdc)
	$(call tree_constraints_stub,ctt_lane,5_1_grt.sdc)
	$(call orfs_stage_make,ctt_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2/metal.tcl \
	    ECO_PATCH=$(ECO3_LANE)/patch/patch.tcl RUN_LOG_NAME_STEM=eco3_metal > $(ECO3_LANE)/eco3_metal.log 2>&1 \
	    || (tail -30 $(ECO3_LANE)/eco3_metal.log; false)
	grep "^ECO:" $(ECO3_LANE)/eco3_metal.log
	$(call report_corners,ctt_lane,5_1_grt)

eco3-metal-lane: $(ECO3_FIX_RESULTS)/5_1_grt.odb

$(ECO3_FIX_RESULTS)/5_route.odb: BUILD_DIR := $(ECO3_DIR)
$(ECO3_FIX_RESULTS)/5_route.odb: $(ECO3_FIX_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_lane) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	    > $(ECO3_LANE)/eco3_route.log 2>&1 || (tail -30 $(ECO3_LANE)/eco3_route.log; false)
	cp $(ECO3_FIX_RESULTS)/5_2_route.odb $(ECO3_FIX_RESULTS)/5_3_fillcell.odb
	$(call orfs_stage_make,ctt_lane) do-5_route do-5_route.sdc >> $(ECO3_LANE)/eco3_route.log 2>&1 \
	    || (tail -30 $(ECO3_LANE)/eco3_route.log; false)
	grep -E "Number of violations|ANT-000[12]" $(ECO3_LANE)/eco3_route.log | tail -3
	$(call report_corners,ctt_lane,5_route)

eco3-route-lane: $(ECO3_FIX_RESULTS)/5_route.odb

# GDS dates set to 1970-01-01, as release 1.2's
$(ECO3_FIX_OUT)/ctt_lane.gds: BUILD_DIR := $(ECO3_DIR)
$(ECO3_FIX_OUT)/ctt_lane.gds: $(ECO3_FIX_RESULTS)/5_route.odb
	$(call orfs_stage_make,ctt_lane) do-finish do-gds > $(ECO3_LANE)/eco3_final.log 2>&1 \
	    || (tail -30 $(ECO3_LANE)/eco3_final.log; false)
	mkdir -p $(ECO3_FIX_OUT)
	cp $(ECO3_FIX_RESULTS)/6_final.def $(ECO3_FIX_OUT)/ctt_lane.def
	cp $(ECO3_FIX_RESULTS)/6_final.v $(ECO3_FIX_OUT)/ctt_lane.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(ECO3_FIX_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_lane,6_final)

eco3-fix-lane: $(ECO3_FIX_OUT)/ctt_lane.gds

# Timing views of the fixed lane, one corner a session. The top places the
# lane from them, so the abstract must keep release 1.2's outline and pins.
ECO3_LANE_VIEWS := $(ECO3_LANE)/views

$(eval $(call content_stamp,eco3-lane-views,$(PROJECT_DIR)/flow/views.tcl))

$(ECO3_LANE_VIEWS)/ctt_lane_SS.lib: BUILD_DIR := $(ECO3_DIR)
$(ECO3_LANE_VIEWS)/ctt_lane_SS.lib: $(ECO3_FIX_OUT)/ctt_lane.gds $(call stamp,eco3-lane-views)
	mkdir -p $(ECO3_LANE_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_lane) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(ECO3_LANE_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(ECO3_LANE_VIEWS)/views_$${view##*:}.log 2>&1 \
	        || { rm -f $@; exit 1; }; \
	done
	$(call lef_outline,$(SPARE_LANE_VIEWS)/ctt_lane.lef,$(ECO3_LANE_VIEWS)/release_outline.lef)
	$(call lef_outline,$(ECO3_LANE_VIEWS)/ctt_lane.lef,$(ECO3_LANE_VIEWS)/outline.lef)
	diff $(ECO3_LANE_VIEWS)/release_outline.lef $(ECO3_LANE_VIEWS)/outline.lef \
	    > $(ECO3_LANE_VIEWS)/outline_diff.txt || { head -20 $(ECO3_LANE_VIEWS)/outline_diff.txt; rm -f $@; exit 1; }
	echo "ctt_lane.lef keeps release 1.2's outline and $$(grep -c '^  PIN ' $(ECO3_LANE_VIEWS)/outline.lef) pins"

eco3-views-lane: $(ECO3_LANE_VIEWS)/ctt_lane_SS.lib

# The patch's own check against a patched database with one connection left
# out: the simulation must find the difference and the script must fail.
ECO3_PATCH_BAD := $(ECO3_LANE)/patch-bad

eco3-patch-lane-bad: $(ECO3_LANE)/synth/ctt_lane.v $(ECO3_FIX_RESULTS)/eco_0_start.odb
	mkdir -p $(ECO3_PATCH_BAD)
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_spares.py --new $(ECO3_LANE)/synth/ctt_lane.v \
	    --routed $(ECO3_LANE)/patch/start.txt --liberty $(ECO_LIBERTY) --ignore $(ECO3_LANE_IGNORE) --fault \
	    --tcl $(ECO3_PATCH_BAD)/patch.tcl --report $(ECO3_PATCH_BAD)/patch.json \
	    > $(ECO3_PATCH_BAD)/patch.log 2>&1; status=$$?; tail -3 $(ECO3_PATCH_BAD)/patch.log; test $$status -eq 1
	grep -q "^patched database differs from the new netlist at" $(ECO3_PATCH_BAD)/patch.log
	test ! -e $(ECO3_PATCH_BAD)/patch.tcl

# ============================================================================
# Top: release 1.2's routed top with the fixed lane
# ============================================================================
# The top's layout is release 1.2's fixed top, unchanged. Its last stage is
# run again on the routed database with the new lane views, so that the GDS
# merges the fixed lane and the reports and parasitics read its timing.
ECO3_TOP_RESULTS := $(ECO3_TOP)/orfs/results/asap7/ctt_top/base
ECO3_TOP_OUT     := $(ECO3_TOP)/final
ECO3_TOP_ROUTED  := $(ECO2_FIX_RESULTS)/5_route.odb $(ECO2_FIX_RESULTS)/5_route.sdc

$(eval $(call content_stamp,eco3-top-start,$(ECO3_TOP_ROUTED)))

$(ECO3_TOP_RESULTS)/5_route.odb: $(call stamp,eco3-top-start)
	mkdir -p $(ECO3_TOP_RESULTS)
	cp $(ECO2_FIX_RESULTS)/5_route.sdc $(ECO3_TOP_RESULTS)/5_route.sdc
	cp $(ECO2_FIX_RESULTS)/5_route.odb $@.new
	mv $@.new $@

$(ECO3_TOP_OUT)/ctt_top.gds: BUILD_DIR := $(ECO3_DIR)
$(ECO3_TOP_OUT)/ctt_top.gds: export LANE_VIEWS := $(ECO3_LANE_VIEWS)
$(ECO3_TOP_OUT)/ctt_top.gds: $(ECO3_TOP_RESULTS)/5_route.odb $(ECO3_LANE_VIEWS)/ctt_lane_SS.lib
	$(call constraints_stub,ctt_top,1_2_yosys.sdc)
	$(call orfs_stage_make,ctt_top) ADDITIONAL_GDS=$(ECO3_FIX_OUT)/ctt_lane.gds do-finish do-gds \
	    > $(ECO3_TOP)/eco3_final.log 2>&1 || (tail -30 $(ECO3_TOP)/eco3_final.log; false)
	mkdir -p $(ECO3_TOP_OUT)
	cp $(ECO3_TOP_RESULTS)/6_final.def $(ECO3_TOP_OUT)/ctt_top.def
	cp $(ECO3_TOP_RESULTS)/6_final.v $(ECO3_TOP_OUT)/ctt_top.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(ECO3_TOP_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_top,6_final)

eco3-final-top: $(ECO3_TOP_OUT)/ctt_top.gds

# Timing views of the top with the fixed lane, one corner a session
ECO3_TOP_VIEWS := $(ECO3_TOP)/views

$(eval $(call content_stamp,eco3-top-views,$(PROJECT_DIR)/flow/views.tcl))

$(ECO3_TOP_VIEWS)/ctt_top_SS.lib: BUILD_DIR := $(ECO3_DIR)
$(ECO3_TOP_VIEWS)/ctt_top_SS.lib: export LANE_VIEWS := $(ECO3_LANE_VIEWS)
$(ECO3_TOP_VIEWS)/ctt_top_SS.lib: $(ECO3_TOP_OUT)/ctt_top.gds $(call stamp,eco3-top-views)
	mkdir -p $(ECO3_TOP_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_top) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(ECO3_LANE_VIEWS)/ctt_lane_$${view##*:}.lib" \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(ECO3_TOP_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(ECO3_TOP_VIEWS)/views_$${view##*:}.log 2>&1 \
	        || { rm -f $@; exit 1; }; \
	done

eco3-views-top: $(ECO3_TOP_VIEWS)/ctt_top_SS.lib
eco3-layouts: eco3-views-lane eco3-views-top
