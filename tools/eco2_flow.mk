# ----------------------------------------------------------------------------
# eco2_flow.mk : spare cell stage of release 1.2
# ----------------------------------------------------------------------------
# Release 1.1's build folders under build/eco are only read. Every file of
# this stage is written under build/eco2/<level>, and the macros of
# tools/flow.mk and tools/eco_flow.mk are called with BUILD_DIR pointed there.
SPARE_LANE := $(ECO2_DIR)/ctt_lane
SPARE_TOP  := $(ECO2_DIR)/ctt_top

SPARE_LANE_RESULTS := $(SPARE_LANE)/orfs/results/asap7/ctt_lane/base
SPARE_TOP_RESULTS  := $(SPARE_TOP)/orfs/results/asap7/ctt_top/base
SPARE_LANE_FINAL   := $(SPARE_LANE)/final
SPARE_TOP_FINAL    := $(SPARE_TOP)/final
SPARE_LANE_VIEWS   := $(SPARE_LANE)/views

RELEASE11_LANE_ODB := $(ECO_LANE_RESULTS)/6_final.odb
RELEASE11_TOP_ODB  := $(ECO_TOP_RESULTS)/6_final.odb
RELEASE11_LANE_DEF := $(ECO_LANE_FINAL)/ctt_lane.def
RELEASE11_TOP_DEF  := $(ECO_TOP_FINAL)/ctt_top.def

.PHONY: spare-plan-lane spare-insert-lane spare-route-lane eco2-spares-lane eco2-views-lane \
        spare-plan-top spare-insert-top spare-route-top eco2-spares-top eco2-spares \
        spare-report spare-report-bad

# ============================================================================
# Plan
# ============================================================================
# Release 1.1's signed-off SS setup slack of each level (R30). Half of it
# is what a metal-only connection to a spare may cost.
SPARE_LANE_MARGIN_PS := 39.9
SPARE_TOP_MARGIN_PS  := 41.3

# The rows stop 1 um short of the lanes and SRAMs (MACRO_ROWS_HALO_X and _Y
# of flow/ctt_top/config.mk), and the start cells keep to that halo. The
# placement halo of 2 um spaces the blocks, not the cells.
SPARE_TOP_HALO_UM := 1

# Units whose logic is the likeliest to change get one extra group each.
# The lane's elastic buffer counts with its core_clk (read) registers only.
SPARE_LANE_UNITS := --unit u_ebuf.@core_clk --unit u_unpack.
SPARE_TOP_UNITS  := --unit u_aligner. --unit u_apb.

SPARE_LIBERTY_SS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,R L, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))
SPARE_LIBERTY_TT := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,R L, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))
SPARE_TOP_LEFS   := $(CELL_LEFS) $(foreach sram,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(sram).lef)
SPARE_PLAN_FILES := $(addprefix $(PROJECT_DIR)/,flow/spares/spare_plan.py scripts/spare_report.py) \
                    $(PLATFORM_DIR)/setRC.tcl

SPARE_LANE_PLAN := --level ctt_lane --def $(RELEASE11_LANE_DEF) --lef $(CELL_LEFS) \
                   --margin-ps $(SPARE_LANE_MARGIN_PS) $(SPARE_LANE_UNITS)
SPARE_TOP_PLAN  := --level ctt_top --def $(RELEASE11_TOP_DEF) --lef $(SPARE_TOP_LEFS) \
                   $(ECO_LANE_VIEWS)/ctt_lane.lef --margin-ps $(SPARE_TOP_MARGIN_PS) \
                   --halo-um $(SPARE_TOP_HALO_UM) $(SPARE_TOP_UNITS)

# $(1) level folder, $(2) arguments
define spare_plan
	mkdir -p $(1)/spares
	$(PYTHON) $(PROJECT_DIR)/flow/spares/spare_plan.py $(2) --liberty $(SPARE_LIBERTY_SS) \
	    --setrc $(PLATFORM_DIR)/setRC.tcl --out $(1)/spares > $(1)/spares/plan.log 2>&1 \
	    || (cat $(1)/spares/plan.log; false)
	cat $(1)/spares/plan.txt
endef

# ============================================================================
# Lane
# ============================================================================
$(eval $(call eco_stamp,$(SPARE_LANE),plan,$(RELEASE11_LANE_DEF) $(SPARE_PLAN_FILES)))

$(SPARE_LANE)/spares/plan.tcl: $(call eco_stamp_file,$(SPARE_LANE),plan)
	$(call spare_plan,$(SPARE_LANE),$(SPARE_LANE_PLAN))

# Release 1.1's database is read through a content stamp alone. As a
# prerequisite it would let make rebuild release 1.1 from here.
$(eval $(call eco_stamp,$(SPARE_LANE),start,$(RELEASE11_LANE_ODB)))

$(SPARE_LANE_RESULTS)/spare_0_start.odb: $(call eco_stamp_file,$(SPARE_LANE),start)
	mkdir -p $(SPARE_LANE_RESULTS)
	cp $(RELEASE11_LANE_ODB) $@.new
	mv $@.new $@

$(eval $(call eco_stamp,$(SPARE_LANE),insert,$(PROJECT_DIR)/flow/spares/insert.tcl))

$(SPARE_LANE_RESULTS)/5_1_grt.odb: BUILD_DIR := $(ECO2_DIR)
$(SPARE_LANE_RESULTS)/5_1_grt.odb: $(SPARE_LANE_RESULTS)/spare_0_start.odb $(SPARE_LANE)/spares/plan.tcl \
                                   $(call eco_stamp_file,$(SPARE_LANE),insert)
	$(call constraints_stub,ctt_lane,1_2_yosys.sdc)
	$(call tree_constraints_stub,ctt_lane,5_1_grt.sdc)
	$(call orfs_stage_make,ctt_lane) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spares/insert.tcl \
	    SPARE_PLAN=$(SPARE_LANE)/spares/plan.tcl RUN_LOG_NAME_STEM=spare_insert \
	    > $(SPARE_LANE)/spare_insert.log 2>&1 || (tail -30 $(SPARE_LANE)/spare_insert.log; false)
	grep "^SPARE:" $(SPARE_LANE)/spare_insert.log | grep -v " um from the point of "
	$(call report_corners,ctt_lane,5_1_grt)

# Detailed routing keeps every sound wire of the start and routes the tie
# nets, moving a start wire only where a tie net needs the track.
$(SPARE_LANE_RESULTS)/5_route.odb: BUILD_DIR := $(ECO2_DIR)
$(SPARE_LANE_RESULTS)/5_route.odb: $(SPARE_LANE_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_lane) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(SPARE_LANE)/spare_route.log 2>&1 || (tail -30 $(SPARE_LANE)/spare_route.log; false)
	grep -E "Number of violations|GRT-0012|ANT-000[12]" $(SPARE_LANE)/spare_route.log | tail -4
	$(call report_corners,ctt_lane,5_route)

# GDS dates set to 1970-01-01, as release 1.1's
$(SPARE_LANE_FINAL)/ctt_lane.gds: BUILD_DIR := $(ECO2_DIR)
$(SPARE_LANE_FINAL)/ctt_lane.gds: $(SPARE_LANE_RESULTS)/5_route.odb
	$(call orfs_stage_make,ctt_lane) do-finish do-gds > $(SPARE_LANE)/spare_final.log 2>&1 \
	    || (tail -30 $(SPARE_LANE)/spare_final.log; false)
	mkdir -p $(SPARE_LANE_FINAL)
	cp $(SPARE_LANE_RESULTS)/6_final.def $(SPARE_LANE_FINAL)/ctt_lane.def
	cp $(SPARE_LANE_RESULTS)/6_final.v $(SPARE_LANE_FINAL)/ctt_lane.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(SPARE_LANE_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_lane,6_final)

# The top places the lane from these views, so the abstract must keep
# release 1.1's outline and pins. Obstructions may differ.
# $(1) LEF, $(2) outline and pins
define lef_outline
	awk '/^#/ {next} /^ *OBS/ {skip = 1} !skip {print} skip && /^ *END *$$/ {skip = 0}' $(1) > $(2)
	grep -q "^  SIZE " $(2)
	grep -q "^  PIN " $(2)
endef

$(eval $(call eco_stamp,$(SPARE_LANE),views,$(PROJECT_DIR)/flow/views.tcl))

$(SPARE_LANE_VIEWS)/ctt_lane_SS.lib: BUILD_DIR := $(ECO2_DIR)
$(SPARE_LANE_VIEWS)/ctt_lane_SS.lib: $(SPARE_LANE_FINAL)/ctt_lane.gds $(call eco_stamp_file,$(SPARE_LANE),views)
	mkdir -p $(SPARE_LANE_VIEWS)
	for view in WC:SS TC:TT BC:FF; do \
	    $(call orfs_make,ctt_lane) CORNER=$${view%%:*} run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
	        VIEW_CORNER=$${view##*:} VIEW_DIR=$(SPARE_LANE_VIEWS) \
	        RUN_LOG_NAME_STEM=views_$${view##*:} > $(SPARE_LANE_VIEWS)/views_$${view##*:}.log 2>&1 \
	        || { rm -f $@; exit 1; }; \
	done
	$(call lef_outline,$(ECO_LANE_VIEWS)/ctt_lane.lef,$(SPARE_LANE_VIEWS)/release_outline.lef)
	$(call lef_outline,$(SPARE_LANE_VIEWS)/ctt_lane.lef,$(SPARE_LANE_VIEWS)/outline.lef)
	diff $(SPARE_LANE_VIEWS)/release_outline.lef $(SPARE_LANE_VIEWS)/outline.lef \
	    > $(SPARE_LANE_VIEWS)/outline_diff.txt || { head -20 $(SPARE_LANE_VIEWS)/outline_diff.txt; rm -f $@; exit 1; }
	echo "ctt_lane.lef keeps release 1.1's outline and $$(grep -c '^  PIN ' $(SPARE_LANE_VIEWS)/outline.lef) pins"

spare-plan-lane: $(SPARE_LANE)/spares/plan.tcl
spare-insert-lane: $(SPARE_LANE_RESULTS)/5_1_grt.odb
spare-route-lane: $(SPARE_LANE_RESULTS)/5_route.odb
eco2-spares-lane: $(SPARE_LANE_FINAL)/ctt_lane.gds
eco2-views-lane: $(SPARE_LANE_VIEWS)/ctt_lane_SS.lib

# ============================================================================
# Top
# ============================================================================
# The top reads the lane from this stage's views and merges its GDS
$(eval $(call eco_stamp,$(SPARE_TOP),plan,$(RELEASE11_TOP_DEF) $(SPARE_PLAN_FILES)))

$(SPARE_TOP)/spares/plan.tcl: $(call eco_stamp_file,$(SPARE_TOP),plan)
	$(call spare_plan,$(SPARE_TOP),$(SPARE_TOP_PLAN))

$(eval $(call eco_stamp,$(SPARE_TOP),start,$(RELEASE11_TOP_ODB)))

$(SPARE_TOP_RESULTS)/spare_0_start.odb: $(call eco_stamp_file,$(SPARE_TOP),start)
	mkdir -p $(SPARE_TOP_RESULTS)
	cp $(RELEASE11_TOP_ODB) $@.new
	mv $@.new $@

$(eval $(call eco_stamp,$(SPARE_TOP),insert,$(PROJECT_DIR)/flow/spares/insert.tcl))

$(SPARE_TOP_RESULTS)/5_1_grt.odb: BUILD_DIR := $(ECO2_DIR)
$(SPARE_TOP_RESULTS)/5_1_grt.odb: export LANE_VIEWS := $(SPARE_LANE_VIEWS)
$(SPARE_TOP_RESULTS)/5_1_grt.odb: $(SPARE_TOP_RESULTS)/spare_0_start.odb $(SPARE_TOP)/spares/plan.tcl \
                                  $(SPARE_LANE_VIEWS)/ctt_lane_SS.lib $(call eco_stamp_file,$(SPARE_TOP),insert)
	$(call constraints_stub,ctt_top,1_2_yosys.sdc)
	$(call tree_constraints_stub,ctt_top,5_1_grt.sdc)
	$(call orfs_stage_make,ctt_top) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spares/insert.tcl \
	    SPARE_PLAN=$(SPARE_TOP)/spares/plan.tcl RUN_LOG_NAME_STEM=spare_insert \
	    > $(SPARE_TOP)/spare_insert.log 2>&1 || (tail -30 $(SPARE_TOP)/spare_insert.log; false)
	grep "^SPARE:" $(SPARE_TOP)/spare_insert.log | grep -v " um from the point of "
	$(call report_corners,ctt_top,5_1_grt)

# The top's routed ECO hook of the release is not run, because it would
# resize and move start cells anywhere in the block.
$(SPARE_TOP_RESULTS)/5_route.odb: BUILD_DIR := $(ECO2_DIR)
$(SPARE_TOP_RESULTS)/5_route.odb: export LANE_VIEWS := $(SPARE_LANE_VIEWS)
$(SPARE_TOP_RESULTS)/5_route.odb: $(SPARE_TOP_RESULTS)/5_1_grt.odb
	$(call orfs_stage_make,ctt_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(SPARE_TOP)/spare_route.log 2>&1 || (tail -30 $(SPARE_TOP)/spare_route.log; false)
	grep -E "Number of violations|GRT-0012|ANT-000[12]" $(SPARE_TOP)/spare_route.log | tail -4
	$(call report_corners,ctt_top,5_route)

$(SPARE_TOP_FINAL)/ctt_top.gds: BUILD_DIR := $(ECO2_DIR)
$(SPARE_TOP_FINAL)/ctt_top.gds: export LANE_VIEWS := $(SPARE_LANE_VIEWS)
$(SPARE_TOP_FINAL)/ctt_top.gds: $(SPARE_TOP_RESULTS)/5_route.odb $(SPARE_LANE_FINAL)/ctt_lane.gds
	$(call orfs_stage_make,ctt_top) ADDITIONAL_GDS=$(SPARE_LANE_FINAL)/ctt_lane.gds do-finish do-gds \
	    > $(SPARE_TOP)/spare_final.log 2>&1 || (tail -30 $(SPARE_TOP)/spare_final.log; false)
	mkdir -p $(SPARE_TOP_FINAL)
	cp $(SPARE_TOP_RESULTS)/6_final.def $(SPARE_TOP_FINAL)/ctt_top.def
	cp $(SPARE_TOP_RESULTS)/6_final.v $(SPARE_TOP_FINAL)/ctt_top.v
	$(PYTHON) $(PROJECT_DIR)/scripts/gds_records.py stamp $(SPARE_TOP_RESULTS)/6_final.gds --out $@ --epoch 0
	$(call report_corners,ctt_top,6_final)

spare-plan-top: $(SPARE_TOP)/spares/plan.tcl
spare-insert-top: $(SPARE_TOP_RESULTS)/5_1_grt.odb
spare-route-top: $(SPARE_TOP_RESULTS)/5_route.odb
eco2-spares-top: $(SPARE_TOP_FINAL)/ctt_top.gds
eco2-spares: eco2-views-lane eco2-spares-top

# ============================================================================
# Spare report
# ============================================================================
# The report reads the built layouts and remakes none, so it fails where
# one is missing.
SPARE_LANE_REPORT := --plan $(SPARE_LANE)/spares/plan.json --before $(RELEASE11_LANE_DEF) \
                     --lef $(CELL_LEFS) $(SPARE_LANE_UNITS)
SPARE_TOP_REPORT  := --plan $(SPARE_TOP)/spares/plan.json --before $(RELEASE11_TOP_DEF) \
                     --after $(SPARE_TOP_FINAL)/ctt_top.def --lef $(SPARE_TOP_LEFS) \
                     $(SPARE_LANE_VIEWS)/ctt_lane.lef $(SPARE_TOP_UNITS)

# $(1) arguments, $(2) log
spare_report = $(PYTHON) $(PROJECT_DIR)/scripts/spare_report.py $(1) --liberty-ss $(SPARE_LIBERTY_SS) \
               --liberty-tt $(SPARE_LIBERTY_TT) --csv $(2:.log=.csv) > $(2) 2>&1

spare-report:
	mkdir -p $(SPARE_LANE)/spares $(SPARE_TOP)/spares
	$(call spare_report,$(SPARE_LANE_REPORT) --after $(SPARE_LANE_FINAL)/ctt_lane.def,$(SPARE_LANE)/spares/report.log); \
	lane=$$?; \
	$(call spare_report,$(SPARE_TOP_REPORT),$(SPARE_TOP)/spares/report.log); top=$$?; \
	cat $(SPARE_LANE)/spares/plan.txt $(SPARE_LANE)/spares/report.log \
	    $(SPARE_TOP)/spares/plan.txt $(SPARE_TOP)/spares/report.log > $(ECO2_DIR)/spare_report.txt; \
	grep -E "^(PASS|FAIL)" $(ECO2_DIR)/spare_report.txt; \
	test $$lane -eq 0 -a $$top -eq 0

# A copy of the lane's layout without one group, its cells and its tie net,
# must fail the count. The group is g34, at the west edge beside the
# unpacker, so the unpacker's reach must fail too.
SPARE_BAD_GROUP := g34
SPARE_BAD_DIR   := $(SPARE_LANE)/spares/bad

spare-report-bad:
	mkdir -p $(SPARE_BAD_DIR)
	awk -v prefix="spare_$(SPARE_BAD_GROUP)_" ' \
	    FNR == NR { if ($$1 == "COMPONENTS" || $$1 == "NETS") section = $$1; \
	                if ($$1 == "-" && index($$2, prefix) == 1) removed[section]++; next } \
	    $$1 == "COMPONENTS" || $$1 == "NETS" { print $$1, $$2 - removed[$$1], ";"; next } \
	    $$1 == "-" { drop = index($$2, prefix) == 1 } \
	    !drop { print } \
	    drop && /;[ \t]*$$/ { drop = 0 }' \
	    $(SPARE_LANE_FINAL)/ctt_lane.def $(SPARE_LANE_FINAL)/ctt_lane.def > $(SPARE_BAD_DIR)/ctt_lane.def
	! grep -q "spare_$(SPARE_BAD_GROUP)_" $(SPARE_BAD_DIR)/ctt_lane.def
	grep -q "spare_" $(SPARE_BAD_DIR)/ctt_lane.def
	if $(call spare_report,$(SPARE_LANE_REPORT) --after $(SPARE_BAD_DIR)/ctt_lane.def,$(SPARE_BAD_DIR)/report.log); \
	then echo "spare_report.py passed a layout without group $(SPARE_BAD_GROUP)"; false; \
	else grep -E "^FAIL" $(SPARE_BAD_DIR)/report.log; \
	     grep -q "^FAIL count per type" $(SPARE_BAD_DIR)/report.log \
	     && grep -q "^FAIL reach u_unpack" $(SPARE_BAD_DIR)/report.log \
	     && echo "spare_report.py failed the layout without group $(SPARE_BAD_GROUP) as it must"; fi
