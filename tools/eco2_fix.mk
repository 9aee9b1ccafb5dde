# ----------------------------------------------------------------------------
# eco2_fix.mk : ECO 2's metal-only fix on the top's spare layout
# ----------------------------------------------------------------------------
# Included after tools/eco_flow.mk and eco/eco2.mk. The top's patched RTL is
# synthesized with release 1.0's settings into build/eco2/ctt_top/synth.
ECO2_FIX_TOP     := $(ECO2_DIR)/ctt_top
ECO2_TOP_RTL      = $(wildcard $(ECO2_SRC)/rtl/*.sv)

.PHONY: eco2-synth-top

$(eval $(call content_stamp,eco2-synth-top,$(ECO_BASE) $(ECO2_PATCHES) $(TOP_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(ECO2_FIX_TOP)/synth/ctt_top.v: BUILD_DIR := $(ECO2_DIR)
$(ECO2_FIX_TOP)/synth/ctt_top.v: $(call stamp,eco2-synth-top) $(ECO2_SRC)/.done
	$(call synthesis,ctt_top,$(ECO2_TOP_RTL),ctt_lane,$(TOP_MACROS),)

eco2-synth-top: $(ECO2_FIX_TOP)/synth/ctt_top.v

# ============================================================================
# Top: metal-only fix on the spare layout
# ============================================================================
# The fix is cut from the new netlist by scripts/eco_spares.py, mapped onto
# the spares of the top's spare layout, connected, and routed in the
# router's incremental mode. Antenna repair after routing is off, since its
# diodes would be new cells, and the fillers are never touched.
ECO2_FIX_DIR     := $(ECO2_DIR)/fix
ECO2_FIX_RESULTS := $(ECO2_FIX_DIR)/ctt_top/orfs/results/asap7/ctt_top/base
ECO2_SPARE_TOP   := $(ECO2_DIR)/ctt_top/orfs/results/asap7/ctt_top/base/6_final.odb
ECO2_LANE_VIEWS  := $(ECO2_DIR)/ctt_lane/views
ECO2_LANE_GDS    := $(ECO2_DIR)/ctt_lane/final/ctt_lane.gds
ECO2_FIX_LIBERTY := $(ECO_LIBERTY) $(TOP_SRAM_LIBS) $(ECO2_LANE_VIEWS)/ctt_lane_SS.lib
ECO2_FIX_OUT     := $(ECO2_FIX_TOP)/fix

.PHONY: eco2-patch-top eco2-metal-top eco2-route-top eco2-fix-top

$(eval $(call content_stamp,eco2-fix-start,$(ECO2_SPARE_TOP) $(PROJECT_DIR)/flow/eco/dump.tcl))

$(ECO2_FIX_RESULTS)/eco_0_start.odb: $(call stamp,eco2-fix-start)
	mkdir -p $(ECO2_FIX_RESULTS) $(ECO2_FIX_DIR)/patch
	cp $(ECO2_SPARE_TOP) $@.new
	$(call eco_dump,$@.new,$(ECO2_FIX_DIR)/patch/start.txt)
	mv $@.new $@

$(eval $(call content_stamp,eco2-fix-patch,$(PROJECT_DIR)/scripts/eco_spares.py $(PROJECT_DIR)/scripts/eco_cones.py))

$(ECO2_FIX_DIR)/patch/patch.tcl: $(ECO2_FIX_TOP)/synth/ctt_top.v $(ECO2_FIX_RESULTS)/eco_0_start.odb \
                                 $(call stamp,eco2-fix-patch)
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_spares.py --new $(ECO2_FIX_TOP)/synth/ctt_top.v \
	    --routed $(ECO2_FIX_DIR)/patch/start.txt --liberty $(ECO2_FIX_LIBERTY) \
	    --ignore "port:scan_out*" "macro:*/scan_in*" "register:scan_lockup_*" \
	    --tcl $@.new --report $(ECO2_FIX_DIR)/patch/patch.json > $(ECO2_FIX_DIR)/patch/patch.log 2>&1 \
	    || (cat $(ECO2_FIX_DIR)/patch/patch.log; false)
	cat $(ECO2_FIX_DIR)/patch/patch.log
	mv $@.new $@

eco2-patch-top: $(ECO2_FIX_DIR)/patch/patch.tcl

$(eval $(call content_stamp,eco2-fix-metal,$(PROJECT_DIR)/flow/eco2/metal.tcl))

$(ECO2_FIX_RESULTS)/5_1_grt.odb: BUILD_DIR := $(ECO2_FIX_DIR)
$(ECO2_FIX_RESULTS)/5_1_grt.odb: export LANE_VIEWS := $(ECO2_LANE_VIEWS)
$(ECO2_FIX_RESULTS)/5_1_grt.odb: $(ECO2_FIX_DIR)/patch/patch.tcl $(call stamp,eco2-fix-metal)
	$(call constraints_stub,ctt_top,1_2_yosys.sdc)
	$(call tree_constraints_stub,ctt_top,5_1_grt.sdc)
	$(call orfs_stage_make,ctt_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2/metal.tcl \
	    ECO_PATCH=$(ECO2_FIX_DIR)/patch/patch.tcl RUN_LOG_NAME_STEM=eco2_metal > $(ECO2_FIX_DIR)/eco2_metal.log 2>&1 \
	    || (tail -30 $(ECO2_FIX_DIR)/eco2_metal.log; false)
	grep "^ECO:" $(ECO2_FIX_DIR)/eco2_metal.log
	$(call report_corners,ctt_top,5_1_grt)

eco2-metal-top: $(ECO2_FIX_RESULTS)/5_1_grt.odb

$(ECO2_FIX_RESULTS)/5_route.odb: BUILD_DIR := $(ECO2_FIX_DIR)
$(ECO2_FIX_RESULTS)/5_route.odb: export LANE_VIEWS := $(ECO2_LANE_VIEWS)
$(ECO2_FIX_RESULTS)/5_route.odb: $(ECO2_FIX_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_top) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	    > $(ECO2_FIX_DIR)/eco2_route.log 2>&1 || (tail -30 $(ECO2_FIX_DIR)/eco2_route.log; false)
	cp $(ECO2_FIX_RESULTS)/5_2_route.odb $(ECO2_FIX_RESULTS)/5_3_fillcell.odb
	$(call orfs_stage_make,ctt_top) do-5_route do-5_route.sdc >> $(ECO2_FIX_DIR)/eco2_route.log 2>&1 \
	    || (tail -30 $(ECO2_FIX_DIR)/eco2_route.log; false)
	$(call report_corners,ctt_top,5_route)

eco2-route-top: $(ECO2_FIX_RESULTS)/5_route.odb

$(ECO2_FIX_OUT)/ctt_top.gds: BUILD_DIR := $(ECO2_FIX_DIR)
$(ECO2_FIX_OUT)/ctt_top.gds: export LANE_VIEWS := $(ECO2_LANE_VIEWS)
$(ECO2_FIX_OUT)/ctt_top.gds: $(ECO2_FIX_RESULTS)/5_route.odb
	$(call orfs_stage_make,ctt_top) ADDITIONAL_GDS=$(ECO2_LANE_GDS) do-finish do-gds \
	    > $(ECO2_FIX_DIR)/eco2_final.log 2>&1 || (tail -30 $(ECO2_FIX_DIR)/eco2_final.log; false)
	mkdir -p $(ECO2_FIX_OUT)
	cp $(ECO2_FIX_RESULTS)/6_final.def $(ECO2_FIX_OUT)/ctt_top.def
	cp $(ECO2_FIX_RESULTS)/6_final.v $(ECO2_FIX_OUT)/ctt_top.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(ECO2_FIX_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_top,6_final)

eco2-fix-top: $(ECO2_FIX_OUT)/ctt_top.gds

# Timing views of the fixed top, one corner a session
ECO2_FIX_VIEWS := $(ECO2_FIX_TOP)/views

.PHONY: eco2-views-top

$(eval $(call content_stamp,eco2-fix-views,$(PROJECT_DIR)/flow/views.tcl))

$(ECO2_FIX_VIEWS)/ctt_top_SS.lib: BUILD_DIR := $(ECO2_FIX_DIR)
$(ECO2_FIX_VIEWS)/ctt_top_SS.lib: export LANE_VIEWS := $(ECO2_LANE_VIEWS)
$(ECO2_FIX_VIEWS)/ctt_top_SS.lib: $(ECO2_FIX_OUT)/ctt_top.gds $(call stamp,eco2-fix-views)
	mkdir -p $(ECO2_FIX_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_top) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(ECO2_LANE_VIEWS)/ctt_lane_$${view##*:}.lib" \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(ECO2_FIX_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(ECO2_FIX_VIEWS)/views_$${view##*:}.log 2>&1 \
	        || { rm -f $@; exit 1; }; \
	done

eco2-views-top: $(ECO2_FIX_VIEWS)/ctt_top_SS.lib

# The patch's own check against a patched database with one connection left
# out (the first at the rectification point): the simulation must find the
# difference and the script must fail.
ECO2_PATCH_BAD := $(ECO2_FIX_DIR)/patch-bad

.PHONY: eco2-patch-top-bad

eco2-patch-top-bad: $(ECO2_FIX_TOP)/synth/ctt_top.v $(ECO2_FIX_RESULTS)/eco_0_start.odb
	mkdir -p $(ECO2_PATCH_BAD)
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_spares.py --new $(ECO2_FIX_TOP)/synth/ctt_top.v \
	    --routed $(ECO2_FIX_DIR)/patch/start.txt --liberty $(ECO2_FIX_LIBERTY) \
	    --ignore "port:scan_out*" "macro:*/scan_in*" "register:scan_lockup_*" --fault \
	    --tcl $(ECO2_PATCH_BAD)/patch.tcl --report $(ECO2_PATCH_BAD)/patch.json \
	    > $(ECO2_PATCH_BAD)/patch.log 2>&1; status=$$?; tail -3 $(ECO2_PATCH_BAD)/patch.log; test $$status -eq 1
	grep -q "^patched database differs from the new netlist at" $(ECO2_PATCH_BAD)/patch.log
	test ! -e $(ECO2_PATCH_BAD)/patch.tcl
