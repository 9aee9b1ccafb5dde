# ----------------------------------------------------------------------------
# Makefile : models, tests, layout stages and sign-off
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := ctt_lane ctt_top

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include scripts/timing.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include tools/eco_sim.mk
include tools/eco2_sim.mk
include tools/eco3_sim.mk
include tools/eco_flow.mk
include tools/eco2_flow.mk
include tools/eco2_fix.mk
include tools/eco3_fix.mk

CHECK_DIR := build/checks
comma     := ,

.PHONY: help test model model-test model-test-eco2 lane-unchanged-eco2 lane-unchanged-eco2-bad bench-eco2 coverage-eco2 mutants-eco2 ci-function-eco2 \
        bench-eco3 coverage-eco3 mutants-eco3 ci-function-eco3 cases bench coverage mutants bench-eco1 coverage-eco1 mutants-eco1 \
        ci-function ci-function-eco1 ci-layout ci-mutants ci-flow ci-early ci-floorplan ci-sim scan-hunt \
        feeds handoff handoff-figures signoff signoff-lane signoff-top picture

help:
	@echo "make test        the checks that CI runs (see README)"
	@echo "make model       Murphi models of the alignment protocol"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make synth-lane place-lane abstract-lane synth-top place-top"
	@echo "make signoff     every configuration in runs/signoff.csv: layouts, sign-off, own scripts"
	@echo "make handoff     ECO 3's GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"

# ============================================================================
# Models and cases
# ============================================================================
model:
	bash model/murphi/run.sh

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_model.py

# The release schedule across RELEASE_DELAY writes, from ECO 2 on
model-test-eco2:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_release.py

cases:
	$(PYTHON) model/gen_cases.py

# ============================================================================
# Sign-off groups used while working
# ============================================================================
# Each call of the sign-off command empties its output folder, so every
# level and group gets a folder of its own.
# $(1) level, $(2) checks, $(3) folder name
signoff_only = $(SIGNOFF) run signoff/$(1).toml $(signoff_jobs) --only $(2) --out $(CHECK_DIR)/$(3)

# Cores that the sign-off command may use; empty means all of them.
SIGNOFF_JOBS ?=
signoff_jobs  = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

bench:
	$(call signoff_only,ctt_lane,lock$(comma)design$(comma)bench,ctt_lane-bench)
	$(call signoff_only,ctt_top,lock$(comma)design$(comma)bench,ctt_top-bench)

coverage:
	$(call signoff_only,ctt_lane,coverage,ctt_lane-coverage)
	$(call signoff_only,ctt_top,coverage,ctt_top-coverage)

mutants:
	$(call signoff_only,ctt_lane,mutants,ctt_lane-mutants)
	$(call signoff_only,ctt_top,mutants,ctt_top-mutants)

# The same checks of ECO 1, on the patched copy of the sources
bench-eco1: eco-src
	$(call signoff_only,ctt_lane_eco1,lock$(comma)design$(comma)bench,ctt_lane_eco1-bench)
	$(call signoff_only,ctt_top_eco1,lock$(comma)design$(comma)bench,ctt_top_eco1-bench)

coverage-eco1: eco-src
	$(call signoff_only,ctt_lane_eco1,coverage,ctt_lane_eco1-coverage)
	$(call signoff_only,ctt_top_eco1,coverage,ctt_top_eco1-coverage)

mutants-eco1: eco-src
	$(call signoff_only,ctt_lane_eco1,mutants,ctt_lane_eco1-mutants)
	$(call signoff_only,ctt_top_eco1,mutants,ctt_top_eco1-mutants)

# ECO 2 changes only the top's aligner. No patch of ECO 2 may touch a lane
# source, so that the lane's checks of ECO 1 stand for both.
ECO2_LANE_SOURCES = $(shell python3 -c "import json, sys; \
                    print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/ctt_lane.json)
LANE_ECO2_PATCHES ?= $(sort $(wildcard $(PROJECT_DIR)/eco/eco2_*.patch))

lane-unchanged-eco2:
	test -n "$(LANE_ECO2_PATCHES)"
	sed -n 's#^+++ b/##p' $(LANE_ECO2_PATCHES) | sort -u > $(BUILD_DIR)/eco2_patched_files.txt
	test -s $(BUILD_DIR)/eco2_patched_files.txt
	if grep -x -F $(addprefix -e ,$(ECO2_LANE_SOURCES)) $(BUILD_DIR)/eco2_patched_files.txt; then \
	    echo "ECO 2's patches change the lane sources above"; false; fi
	@echo "ECO 2's patches touch no lane source"

# A copy of the RTL patch that also names lane_unpack.sv must fail
lane-unchanged-eco2-bad:
	mkdir -p $(BUILD_DIR)/eco2_bad
	cp $(PROJECT_DIR)/eco/eco2_rtl.patch $(BUILD_DIR)/eco2_bad/eco2_rtl.patch
	printf '%s\n' '--- a/rtl/lane_unpack.sv' '+++ b/rtl/lane_unpack.sv' >> $(BUILD_DIR)/eco2_bad/eco2_rtl.patch
	if $(MAKE) --no-print-directory lane-unchanged-eco2 LANE_ECO2_PATCHES=$(BUILD_DIR)/eco2_bad/eco2_rtl.patch; then \
	    echo "the lane check passed a patch of a lane source"; false; fi
	@echo "the lane check failed the patch of a lane source as it must"

bench-eco2: eco2-src
	$(call signoff_only,ctt_top_eco2,lock$(comma)design$(comma)bench,ctt_top_eco2-bench)

coverage-eco2: eco2-src
	$(call signoff_only,ctt_top_eco2,coverage,ctt_top_eco2-coverage)

mutants-eco2: eco2-src
	$(call signoff_only,ctt_top_eco2,mutants,ctt_top_eco2-mutants)

# ECO 3 changes the lane alone: the lane's checks on its copy of the
# sources, and the top's bench with the fixed lane
bench-eco3: eco3-src
	$(call signoff_only,ctt_lane_eco3,lock$(comma)design$(comma)bench,ctt_lane_eco3-bench)
	$(call signoff_only,ctt_top_eco3,lock$(comma)design$(comma)bench,ctt_top_eco3-bench)

coverage-eco3: eco3-src
	$(call signoff_only,ctt_lane_eco3,coverage,ctt_lane_eco3-coverage)

mutants-eco3: eco3-src
	$(call signoff_only,ctt_lane_eco3,mutants,ctt_lane_eco3-mutants)

# ============================================================================
# Hand-off and sign-off
# ============================================================================
# The supply feed points follow the routed layouts, and both configurations
# include the committed copies, which the sign-off command compares with
# these.
FEEDS_DIR := build/feeds

feeds: final-top
	mkdir -p $(FEEDS_DIR)
	$(PYTHON) scripts/feed_points.py --top-def build/ctt_top/final/ctt_top.def \
	    --lane-def build/ctt_lane/final/ctt_lane.def \
	    --top-out $(FEEDS_DIR)/ctt_top.feeds.toml --lane-out $(FEEDS_DIR)/ctt_lane.feeds.toml

HANDOFF_DIR := build/handoff

# $(1) level
# $(1) level, $(2) build folder (default build), $(3) hand-off folder
define handoff_level
	mkdir -p $(or $(3),$(HANDOFF_DIR))/$(1)
	cp $(or $(2),build)/$(1)/final/$(1).gds $(or $(2),build)/$(1)/final/$(1).v $(or $(2),build)/$(1)/views/$(1).lef \
	    $(or $(2),build)/$(1)/views/$(1)_SS.lib $(or $(2),build)/$(1)/views/$(1)_TT.lib \
	    $(or $(2),build)/$(1)/views/$(1)_FF.lib \
	    $(or $(2),build)/$(1)/orfs/results/asap7/$(1)/base/6_final.spef $(or $(3),$(HANDOFF_DIR))/$(1)/
	mv $(or $(3),$(HANDOFF_DIR))/$(1)/6_final.spef $(or $(3),$(HANDOFF_DIR))/$(1)/$(1).spef
	cp constraints/$(1).*.sdc constraints/ocv.sdc constraints/ports.sdc constraints/scan_func.sdc \
	    $(or $(3),$(HANDOFF_DIR))/$(1)/
	$(if $(HANDOFF_GDS_EPOCH),$(PYTHON) scripts/gds_records.py stamp --epoch $(HANDOFF_GDS_EPOCH) \
	    $(or $(3),$(HANDOFF_DIR))/$(1)/$(1).gds)
endef

# The GDS writer dates the library and every cell with the time of writing,
# so two builds of one layout give two checksums. HANDOFF_GDS_EPOCH (seconds
# since 1970, such as 0) sets those dates in the hand-off copies to one fixed
# time, and the GDS under build/ keeps its own.
HANDOFF_GDS_EPOCH ?=

# RUN names the run that the views come from, as runs/README.rst lists it
RUN ?=
HANDOFF_VIEWS  := .gds .v .lef _SS.lib _TT.lib _FF.lib .spef .func.sdc .shift.sdc .crossings.sdc
HANDOFF_EXPECT := $(foreach level,$(LEVELS),$(addprefix $(level)/$(level),$(HANDOFF_VIEWS)) \
                      $(addprefix $(level)/,ocv.sdc ports.sdc scan_func.sdc)) \
                  ctt_top/ctt_top.resets.sdc ctt_top/ctt_top.flat.sdc ctt_top/macros.sdc

# Release 1.0's views; make handoff builds ECO 3's (below)
handoff-release10: views-lane views-top
	rm -rf $(HANDOFF_DIR)
	$(call handoff_level,ctt_lane)
	$(call handoff_level,ctt_top)
	cp constraints/macros.sdc $(HANDOFF_DIR)/ctt_top/
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(HANDOFF_DIR)

# The measured figures of a sign-off run join the hand-off views. The hold
# reports carry timing.mk's tag, which follows HOLD_RUN (RUN, or 'unnamed').
HANDOFF_FIGURES := build/timing/clock_targets/ctt_top_SS.log build/timing/clock_targets/ctt_top_FF.log \
                   build/sim/deskew/deskew.rst build/sim/deskew_final/deskew.rst \
                   build/timing/hold/ctt_top_$(hold_tag).rst build/timing/hold/ctt_lane_$(hold_tag).rst

handoff-figures: handoff-release10
	mkdir -p $(HANDOFF_DIR)/figures
	for file in $(HANDOFF_FIGURES); do cp $$file $(HANDOFF_DIR)/figures/$$(echo $$file | sed "s|^build/||; s|/|_|g"); done
	for run in rtl final; do \
	    grep -h "FIGURE cal_latency_cycles" build/sim/cal_latency/$$run/*.log > $(HANDOFF_DIR)/figures/cal_latency_$$run.txt || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(HANDOFF_DIR)

# ============================================================================
# Hand-off records and GDS comparison
# ============================================================================
# A release build's hand-off folder is kept as a run record in runs/, and a
# rebuild's folder is compared with it file by file.
HANDOFF_FROM   ?= $(HANDOFF_DIR)
HANDOFF_RECORD ?=
HANDOFF_BAD    ?= $(CHECK_DIR)/handoff-bad

.PHONY: handoff-record handoff-compare handoff-compare-bad gds-xor gds-xor-bad gds-stamp

handoff-record:
	$(PYTHON) scripts/handoff_record.py write $(HANDOFF_FROM) $(if $(HANDOFF_RECORD),--record $(HANDOFF_RECORD)) \
	    --command "make handoff-record HANDOFF_FROM=$(HANDOFF_FROM)"

handoff-compare:
	$(PYTHON) scripts/handoff_record.py compare $(HANDOFF_FROM) --record "$(HANDOFF_RECORD)"

# The copy links every file of the folder but one SDC, which gets a line
# more, so the compare must fail on that file alone.
handoff-compare-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -rs $(abspath $(HANDOFF_FROM))/. $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/ctt_lane/ports.sdc
	cp $(HANDOFF_FROM)/ctt_lane/ports.sdc $(HANDOFF_BAD)/ctt_lane/ports.sdc
	echo "set_load 0 [all_outputs]" >> $(HANDOFF_BAD)/ctt_lane/ports.sdc
	$(PYTHON) scripts/handoff_record.py compare $(HANDOFF_BAD) --record "$(HANDOFF_RECORD)" \
	    > $(HANDOFF_BAD).log; status=$$?; cat $(HANDOFF_BAD).log; test $$status -ne 0
	grep -q "^CHANGED  ctt_lane/ports.sdc" $(HANDOFF_BAD).log
	test $$(grep -c -E "^(CHANGED|MISSING|EXTRA) " $(HANDOFF_BAD).log) -eq 1

# The XOR reads the layouts with KLayout's Python module
GDS_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_FIRST   ?=
GDS_SECOND  ?=
GDS_BAD_DIR ?= $(CHECK_DIR)/gds-bad

gds-xor:
	$(GDS_PYTHON) scripts/gds_xor.py "$(GDS_FIRST)" "$(GDS_SECOND)"

# The lane's GDS against a copy with one M2 shape moved by 0.1 um
gds-xor-bad:
	mkdir -p $(GDS_BAD_DIR)
	$(GDS_PYTHON) scripts/gds_bad_copy.py $(LANE_FINAL)/ctt_lane.gds $(GDS_BAD_DIR)/ctt_lane_moved.gds
	$(GDS_PYTHON) scripts/gds_xor.py $(LANE_FINAL)/ctt_lane.gds $(GDS_BAD_DIR)/ctt_lane_moved.gds \
	    > $(GDS_BAD_DIR)/xor.log; status=$$?; tail -3 $(GDS_BAD_DIR)/xor.log; test $$status -ne 0
	grep -q "^FAIL layer 20/0: " $(GDS_BAD_DIR)/xor.log

# Sets the write dates in each GDS of GDS_STAMP to one fixed time, in place.
# Stamp copies only, because a stamped file under build/LEVEL/final is newer
# than its views and the top's GDS, which make would then build again.
GDS_STAMP ?=

gds-stamp:
	test -n "$(GDS_STAMP)" || { echo "GDS_STAMP must name the GDS files to rewrite"; exit 1; }
	for file in $(GDS_STAMP); do $(PYTHON) scripts/gds_records.py stamp $$file || exit 1; done

# Every level from its committed sources to GDS, then the sign-off command
# level by level, lane first, and the project's own scripts. Each step runs
# even after a failure, and the target fails if any step did.
SIGNOFF_STEPS := feeds signoff-lane signoff-top scan-lane scan-top xcheck-top scan-load-rtl \
                 timing-lane timing-top hold-cells-lane hold-cells-top deskew-campaign \
                 deskew-campaign-final cal-latency handoff-figures

# The scan shift runs on the final netlists here, and on the placed ones in CI
FINAL_NETLISTS := LANE_NETLIST=$(CURDIR)/build/ctt_lane/final/ctt_lane.v \
                  TOP_NETLIST=$(CURDIR)/build/ctt_top/final/ctt_top.v

# A RUN given is checked first, by the manifest's own rule, because the
# manifest would refuse a malformed name only after hours of layout. Without
# RUN the manifests name the run 'unnamed'. The + runs the check under make
# -n as well.
# $(1) steps, $(2) variables of every step
define signoff_steps
	+@$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" --name-only \
	    || { echo "make signoff: RUN must be empty or the run's name, of the form R20"; exit 1; }
	status=0; for step in $(1); do \
	    $(MAKE) -k --no-print-directory $$step $(2) || { echo "make signoff: $$step failed"; status=1; }; \
	done; exit $$status
endef

# Release 1.0 as it was signed off
signoff-release10:
	$(call signoff_steps,$(SIGNOFF_STEPS),$(FINAL_NETLISTS))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=

# ============================================================================
# Release 1.1: ECO 1 on release 1.0's layouts
# ============================================================================
# make signoff-release11 builds release 1.0's levels, carries ECO 1 into
# their layouts, signs off both ECO configurations and runs the own scripts on
# the ECO layouts and the patched RTL. The own scripts read the ECO build
# through TIMING_BUILD and the netlist variables.
ECO_BUILD := $(CURDIR)/build/eco
ECO_STEP_VARS := LANE_NETLIST=$(ECO_BUILD)/ctt_lane/final/ctt_lane.v \
                 TOP_NETLIST=$(ECO_BUILD)/ctt_top/final/ctt_top.v TIMING_BUILD=$(ECO_BUILD)
ECO_SIGNOFF_STEPS := views-top feeds-eco1 signoff-lane-eco1 signoff-top-eco1 scan-lane scan-top \
                     eco-xcheck-top eco-scan-load eco-scan-hunt timing-lane timing-top \
                     hold-cells-lane hold-cells-top eco-deskew-campaign eco-deskew-campaign-final \
                     eco-cal-latency eco-replaced-final eco-release10-fail handoff-figures-eco1

.PHONY: signoff-release10 feeds-eco1 signoff-lane-eco1 signoff-top-eco1 handoff-eco1 handoff-figures-eco1

# Release 1.1 as it was signed off
signoff-release11:
	$(call signoff_steps,$(ECO_SIGNOFF_STEPS),$(ECO_STEP_VARS))

feeds-eco1: eco-final-top
	mkdir -p $(ECO_DIR)/feeds
	$(PYTHON) scripts/feed_points.py --top-def $(ECO_DIR)/ctt_top/final/ctt_top.def \
	    --lane-def $(ECO_DIR)/ctt_lane/final/ctt_lane.def \
	    --top-out $(ECO_DIR)/feeds/ctt_top.feeds.toml --lane-out $(ECO_DIR)/feeds/ctt_lane.feeds.toml

signoff-lane-eco1: eco-views-lane
	$(SIGNOFF) run signoff/ctt_lane_eco1.toml $(SIGNOFF_FLAGS) --out build/eco/signoff/ctt_lane

signoff-top-eco1: eco-final-top
	$(SIGNOFF) run signoff/ctt_top_eco1.toml $(SIGNOFF_FLAGS) --out build/eco/signoff/ctt_top

# ============================================================================
# Release 1.2 (ECO 2)
# ============================================================================
# The power grid is release 1.1's at both levels, so the feed points come
# from the spare layouts.
.PHONY: feeds-eco2 signoff-lane-eco2 signoff-top-eco2-spares signoff-top-eco2

feeds-eco2: eco2-spares
	mkdir -p $(ECO2_DIR)/feeds
	$(PYTHON) scripts/feed_points.py --top-def $(ECO2_DIR)/ctt_top/final/ctt_top.def \
	    --lane-def $(ECO2_DIR)/ctt_lane/final/ctt_lane.def \
	    --top-out $(ECO2_DIR)/feeds/ctt_top.feeds.toml --lane-out $(ECO2_DIR)/feeds/ctt_lane.feeds.toml

signoff-lane-eco2: eco2-views-lane feeds-eco2
	$(SIGNOFF) run signoff/ctt_lane_eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_DIR)/signoff/ctt_lane

# The top's spare stage against release 1.1's top, in a folder of its own.
# The goals include the locked limits' goals on die area and crossing cycles,
# whose figures the placement and bench checks measure: without them the
# goals check fails for want of figures (release run R35).
signoff-top-eco2-spares: eco2-spares
	$(call signoff_only,ctt_top_eco2_spares,frozen$(comma)goals$(comma)placement$(comma)bench,ctt_top_eco2_spares)

signoff-top-eco2: eco2-fix-top feeds-eco2
	$(SIGNOFF) run signoff/ctt_top_eco2.toml $(SIGNOFF_FLAGS) --out $(ECO2_DIR)/signoff/ctt_top

# ============================================================================
# Release 1.2: ECO 2 on release 1.1's layouts
# ============================================================================
# make signoff-release12 builds release 1.2: release 1.0's levels and ECO 1
# from the committed sources, the spare stage of both levels and DR-18's metal-only
# fix of the top. It signs off the lane's spare layout, the top's spare
# stage against release 1.1 (frozen and goals) and the fixed top, and runs
# the own scripts on the release 1.2 layouts, netlists and RTL. The own
# scripts read the ECO 2 build through TIMING_BUILD, the fixed top through
# the top's netlist and DEF variables. Each release's stages read the
# earlier release's layouts through content stamps, not as prerequisites,
# so the steps build release 1.0, release 1.1, the spare layouts and the fix
# in that order, each in a make of its own.
ECO2_BUILD := $(CURDIR)/build/eco2
ECO2_STEP_VARS := LANE_NETLIST=$(ECO2_BUILD)/ctt_lane/final/ctt_lane.v \
                  TOP_NETLIST=$(ECO2_BUILD)/ctt_top/fix/ctt_top.v TIMING_BUILD=$(ECO2_BUILD) \
                  TIMING_TOP_NETLIST=$(ECO2_BUILD)/ctt_top/fix/ctt_top.v \
                  TOP_DEF=$(ECO2_BUILD)/ctt_top/fix/ctt_top.def
ECO2_SIGNOFF_STEPS := views-top eco-views-top eco2-spares eco2-fix-top eco2-views-top \
                      feeds-eco2 signoff-lane-eco2 signoff-top-eco2-spares signoff-top-eco2 \
                      spare-report spare-report-bad scan-lane scan-top eco2-xcheck-top timing-lane timing-top \
                      hold-cells-lane hold-cells-top eco2-dr18 eco2-dr18-release11 eco2-dr18-final \
                      eco2-deskew-campaign eco2-deskew-campaign-final eco2-cal-latency eco2-replaced-top \
                      eco2-bc0-missed eco2-replaced-final handoff-figures-eco2

.PHONY: signoff signoff-release11 signoff-release12 handoff handoff-eco2 handoff-release10 handoff-figures-eco2

signoff-release12:
	$(call signoff_steps,$(ECO2_SIGNOFF_STEPS),$(ECO2_STEP_VARS))

# Release 1.2's views, with fixed GDS dates: the lane's spare layout and the
# top's metal-only fix
ECO2_HANDOFF_DIR := build/eco2/handoff
ECO2_TOP_SPEF    := $(ECO2_DIR)/fix/ctt_top/orfs/results/asap7/ctt_top/base/6_final.spef

handoff-eco2: HANDOFF_GDS_EPOCH := 0
handoff-eco2: eco2-views-lane eco2-views-top
	rm -rf $(ECO2_HANDOFF_DIR)
	$(call handoff_level,ctt_lane,build/eco2,$(ECO2_HANDOFF_DIR))
	mkdir -p $(ECO2_HANDOFF_DIR)/ctt_top
	cp build/eco2/ctt_top/fix/ctt_top.gds build/eco2/ctt_top/fix/ctt_top.v build/eco2/ctt_top/views/ctt_top.lef \
	    build/eco2/ctt_top/views/ctt_top_SS.lib build/eco2/ctt_top/views/ctt_top_TT.lib \
	    build/eco2/ctt_top/views/ctt_top_FF.lib $(ECO2_HANDOFF_DIR)/ctt_top/
	cp $(ECO2_TOP_SPEF) $(ECO2_HANDOFF_DIR)/ctt_top/ctt_top.spef
	cp constraints/ctt_top.*.sdc constraints/ocv.sdc constraints/ports.sdc constraints/scan_func.sdc \
	    constraints/macros.sdc $(ECO2_HANDOFF_DIR)/ctt_top/
	$(PYTHON) scripts/gds_records.py stamp --epoch $(HANDOFF_GDS_EPOCH) $(ECO2_HANDOFF_DIR)/ctt_top/ctt_top.gds
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(ECO2_HANDOFF_DIR)

ECO2_HANDOFF_FIGURES := $(subst build/timing/,build/eco2/timing/,$(subst build/sim/deskew,build/eco2/sim/deskew,$(HANDOFF_FIGURES))) \
                        build/eco2/spare_report.txt

handoff-figures-eco2: handoff-eco2
	mkdir -p $(ECO2_HANDOFF_DIR)/figures
	for file in $(ECO2_HANDOFF_FIGURES); do \
	    cp $$file $(ECO2_HANDOFF_DIR)/figures/$$(echo $$file | sed "s|^build/eco2/||; s|/|_|g") || exit 1; \
	done
	for run in rtl final; do \
	    grep -h "FIGURE cal_latency_cycles" build/eco2/sim/cal_latency/$$run/*.log > $(ECO2_HANDOFF_DIR)/figures/cal_latency_$$run.txt || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(ECO2_HANDOFF_DIR)

# The hand-off GDS of release 1.1 carries fixed dates, so that a rebuild
# gives the same checksums
ECO_HANDOFF_DIR := build/eco/handoff

handoff-eco1: HANDOFF_GDS_EPOCH := 0
handoff-eco1: eco-views-lane eco-views-top
	rm -rf $(ECO_HANDOFF_DIR)
	$(call handoff_level,ctt_lane,build/eco,$(ECO_HANDOFF_DIR))
	$(call handoff_level,ctt_top,build/eco,$(ECO_HANDOFF_DIR))
	cp constraints/macros.sdc $(ECO_HANDOFF_DIR)/ctt_top/
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(ECO_HANDOFF_DIR)

ECO_HANDOFF_FIGURES := $(subst build/timing/,build/eco/timing/,$(subst build/sim/deskew,build/eco/sim/deskew,$(HANDOFF_FIGURES)))

handoff-figures-eco1: handoff-eco1
	mkdir -p $(ECO_HANDOFF_DIR)/figures
	for file in $(ECO_HANDOFF_FIGURES); do cp $$file $(ECO_HANDOFF_DIR)/figures/$$(echo $$file | sed "s|^build/eco/||; s|/|_|g"); done
	for run in rtl final; do \
	    grep -h "FIGURE cal_latency_cycles" build/eco/sim/cal_latency/$$run/*.log > $(ECO_HANDOFF_DIR)/figures/cal_latency_$$run.txt || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(ECO_HANDOFF_DIR)

# ============================================================================
# ECO 3: the history flush on release 1.2's layouts
# ============================================================================
# make signoff-eco3 builds releases 1.0, 1.1 and 1.2 from the committed
# sources, makes ECO 3's metal-only fix of the lane on release 1.2's spare layout and
# carries the fixed lane into release 1.2's top. It signs off both levels and
# runs the own scripts on the new layouts, netlists and RTL. The own scripts
# read the ECO 3 build through TIMING_BUILD and the netlist variables, and
# release 1.2's cases through ECO2_SIM_SRC.
.PHONY: feeds-eco3 signoff-lane-eco3 signoff-top-eco3 handoff-figures-eco3

feeds-eco3: eco3-final-top
	mkdir -p $(ECO3_DIR)/feeds
	$(PYTHON) scripts/feed_points.py --top-def $(ECO3_DIR)/ctt_top/final/ctt_top.def \
	    --lane-def $(ECO3_DIR)/ctt_lane/final/ctt_lane.def \
	    --top-out $(ECO3_DIR)/feeds/ctt_top.feeds.toml --lane-out $(ECO3_DIR)/feeds/ctt_lane.feeds.toml

signoff-lane-eco3: eco3-views-lane feeds-eco3
	$(SIGNOFF) run signoff/ctt_lane_eco3.toml $(SIGNOFF_FLAGS) --out $(ECO3_DIR)/signoff/ctt_lane

signoff-top-eco3: eco3-views-top feeds-eco3
	$(SIGNOFF) run signoff/ctt_top_eco3.toml $(SIGNOFF_FLAGS) --out $(ECO3_DIR)/signoff/ctt_top

# The top's DEF and netlist must equal release 1.2's byte for byte. A copy of
# the DEF with one more line must fail the comparison.
.PHONY: eco3-top-unchanged eco3-top-unchanged-bad

eco3-top-unchanged: eco3-final-top
	cmp $(ECO3_DIR)/ctt_top/final/ctt_top.def $(ECO2_FIX_OUT)/ctt_top.def
	cmp $(ECO3_DIR)/ctt_top/final/ctt_top.v $(ECO2_FIX_OUT)/ctt_top.v
	@echo "ECO 3's top DEF and netlist equal release 1.2's"

eco3-top-unchanged-bad: eco3-final-top
	mkdir -p $(CHECK_DIR)/eco3-top-bad
	sed '$$a # one more line' $(ECO3_DIR)/ctt_top/final/ctt_top.def > $(CHECK_DIR)/eco3-top-bad/ctt_top.def
	if cmp -s $(CHECK_DIR)/eco3-top-bad/ctt_top.def $(ECO2_FIX_OUT)/ctt_top.def; then \
	    echo "the comparison passed a changed DEF"; false; fi
	@echo "the comparison failed a DEF with one more line, as it must"

ECO3_BUILD := $(CURDIR)/build/eco3
ECO3_STEP_VARS := LANE_NETLIST=$(ECO3_BUILD)/ctt_lane/final/ctt_lane.v \
                  TOP_NETLIST=$(ECO3_BUILD)/ctt_top/final/ctt_top.v TIMING_BUILD=$(ECO3_BUILD)
ECO3_SIGNOFF_STEPS := views-top eco-views-top eco2-spares eco2-fix-top eco3-views-lane eco3-views-top \
                      feeds-eco3 signoff-lane-eco3 signoff-top-eco3 eco3-top-unchanged eco3-top-unchanged-bad \
                      eco3-patch-lane-bad \
                      scan-lane scan-top eco3-xcheck-top timing-lane timing-top hold-cells-lane hold-cells-top \
                      eco3-flush eco3-flush-release12 eco3-flush-take-bad eco3-flush-final eco3-dr18 eco3-dr18-final \
                      eco3-deskew-campaign eco3-deskew-campaign-final eco3-cal-latency eco3-replaced-top \
                      eco3-bc0-missed eco3-replaced-final handoff-figures-eco3

signoff-eco3:
	$(call signoff_steps,$(ECO3_SIGNOFF_STEPS),$(ECO3_STEP_VARS))

# ============================================================================
# make signoff: every configuration that runs/signoff.csv records
# ============================================================================
# Each release's sequence in turn, in one build: release 1.0, release 1.1
# (ECO 1), release 1.2 (ECO 2, with the top's spare-stage check, a run of
# some checks only) and ECO 3. Each sequence builds what it needs, signs off
# its configurations, lane first, and runs its own scripts. A sequence runs
# even after an earlier one failed, and the target fails if any did.
# The list of runs must hold every configuration in runs/signoff.csv, which
# is checked before anything is built. Their folders are emptied first, so
# that a run that doesn't happen can't leave an older verdict behind, and the
# verdict of each is printed at the end from its report.
SIGNOFF_RUNS := ctt_lane=build/signoff/ctt_lane ctt_top=build/signoff/ctt_top \
                ctt_lane_eco1=build/eco/signoff/ctt_lane ctt_top_eco1=build/eco/signoff/ctt_top \
                ctt_lane_eco2=build/eco2/signoff/ctt_lane \
                ctt_top_eco2_spares=$(CHECK_DIR)/ctt_top_eco2_spares:partial \
                ctt_top_eco2=build/eco2/signoff/ctt_top \
                ctt_lane_eco3=build/eco3/signoff/ctt_lane ctt_top_eco3=build/eco3/signoff/ctt_top
SIGNOFF_RELEASES := signoff-release10 signoff-release11 signoff-release12 signoff-eco3

.PHONY: signoff-eco3 signoff-table-check

signoff:
	+@$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" --name-only \
	    || { echo "make signoff: RUN must be empty or the run's name, of the form R20"; exit 1; }
	+$(PYTHON) scripts/signoff_table.py plan $(SIGNOFF_RUNS)
	rm -rf $(foreach run,$(SIGNOFF_RUNS),$(firstword $(subst :, ,$(lastword $(subst =, ,$(run))))))
	status=0; for release in $(SIGNOFF_RELEASES); do \
	    $(MAKE) --no-print-directory $$release || { echo "make signoff: $$release failed"; status=1; }; \
	done; \
	$(PYTHON) scripts/signoff_table.py verdicts $(SIGNOFF_RUNS) || status=1; exit $$status

# The list above against runs/signoff.csv, and both commands on bad inputs:
# a record with one configuration more, a run whose report says FAIL, and a
# run with no report, each of which must fail.
SIGNOFF_TABLE_BAD := $(CHECK_DIR)/signoff-table-bad

signoff-table-check:
	$(PYTHON) scripts/signoff_table.py plan $(SIGNOFF_RUNS)
	rm -rf $(SIGNOFF_TABLE_BAD) && mkdir -p $(SIGNOFF_TABLE_BAD)/fail $(SIGNOFF_TABLE_BAD)/pass
	{ cat runs/signoff.csv; echo "ctt_top_eco9,setup_slack_ns,0.01"; } > $(SIGNOFF_TABLE_BAD)/signoff.csv
	if $(PYTHON) scripts/signoff_table.py plan --csv $(SIGNOFF_TABLE_BAD)/signoff.csv $(SIGNOFF_RUNS) \
	    > $(SIGNOFF_TABLE_BAD)/plan.log; then cat $(SIGNOFF_TABLE_BAD)/plan.log; echo "plan passed a record with an unlisted configuration"; false; fi
	grep -q "^FAIL ctt_top_eco9 has figures" $(SIGNOFF_TABLE_BAD)/plan.log
	echo '{"name": "ctt_lane", "verdict": "PASS"}' > $(SIGNOFF_TABLE_BAD)/pass/report.json
	echo '{"name": "ctt_top", "verdict": "FAIL"}' > $(SIGNOFF_TABLE_BAD)/fail/report.json
	$(PYTHON) scripts/signoff_table.py verdicts ctt_lane=$(SIGNOFF_TABLE_BAD)/pass
	for runs in "ctt_lane=$(SIGNOFF_TABLE_BAD)/pass ctt_top=$(SIGNOFF_TABLE_BAD)/fail" \
	            "ctt_lane=$(SIGNOFF_TABLE_BAD)/pass ctt_top=$(SIGNOFF_TABLE_BAD)/none" \
	            "ctt_lane=$(SIGNOFF_TABLE_BAD)/pass:partial"; do \
	    if $(PYTHON) scripts/signoff_table.py verdicts $$runs; then echo "verdicts passed: $$runs"; exit 1; fi; \
	done
	@echo "the list of sign-off runs holds every recorded configuration, and both commands failed their bad inputs"

# ECO 3's views, with fixed GDS dates
ECO3_HANDOFF_DIR := build/eco3/handoff

handoff: HANDOFF_GDS_EPOCH := 0
handoff: eco3-views-lane eco3-views-top
	rm -rf $(ECO3_HANDOFF_DIR)
	$(call handoff_level,ctt_lane,build/eco3,$(ECO3_HANDOFF_DIR))
	$(call handoff_level,ctt_top,build/eco3,$(ECO3_HANDOFF_DIR))
	cp constraints/macros.sdc $(ECO3_HANDOFF_DIR)/ctt_top/
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(ECO3_HANDOFF_DIR)

ECO3_HANDOFF_FIGURES := $(subst build/timing/,build/eco3/timing/,$(subst build/sim/deskew,build/eco3/sim/deskew,$(HANDOFF_FIGURES)))

handoff-figures-eco3: handoff
	mkdir -p $(ECO3_HANDOFF_DIR)/figures
	for file in $(ECO3_HANDOFF_FIGURES); do \
	    cp $$file $(ECO3_HANDOFF_DIR)/figures/$$(echo $$file | sed "s|^build/eco3/||; s|/|_|g") || exit 1; \
	done
	for run in rtl final; do \
	    grep -h "FIGURE cal_latency_cycles" build/eco3/sim/cal_latency/$$run/*.log > $(ECO3_HANDOFF_DIR)/figures/cal_latency_$$run.txt || exit 1; \
	done
	$(PYTHON) scripts/handoff_manifest.py --run "$(RUN)" $(addprefix --expect ,$(HANDOFF_EXPECT)) $(ECO3_HANDOFF_DIR)

signoff-lane: views-lane
	$(SIGNOFF) run signoff/ctt_lane.toml $(SIGNOFF_FLAGS) --out build/signoff/ctt_lane

signoff-top: final-top
	$(SIGNOFF) run signoff/ctt_top.toml $(SIGNOFF_FLAGS) --out build/signoff/ctt_top

# The README's picture of the routed top, drawn by OpenROAD's viewer
picture: final-top
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=build/ctt_top/final/ctt_top.def \
	    PICTURE_PNG=doc/images/ctt_top_routed.png PICTURE_WIDTH=1200 \
	    openroad -no_splash -exit scripts/layout_picture.tcl > build/picture.log 2>&1 \
	    || (tail -5 build/picture.log; false)

# The top of ECO 2 after the metal-only fix, on its spare layout
picture-eco2: eco2-fix-top
	env QT_QPA_PLATFORM=offscreen \
	    PICTURE_LEFS="$(CELL_LEFS) $(foreach sram,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(sram).lef) $(ECO2_LANE_VIEWS)/ctt_lane.lef" \
	    PICTURE_DEF=$(ECO2_FIX_OUT)/ctt_top.def PICTURE_PNG=doc/images/ctt_top_eco2_routed.png PICTURE_WIDTH=1200 \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
	    || (tail -5 $(ECO2_DIR)/picture.log; false)

# The lane after ECO 3's metal-only fix
picture-eco3: eco3-fix-lane
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=$(ECO3_FIX_OUT)/ctt_lane.def \
	    PICTURE_PNG=doc/images/ctt_lane_eco3_routed.png PICTURE_WIDTH=1200 \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO3_DIR)/picture.log 2>&1 \
	    || (tail -5 $(ECO3_DIR)/picture.log; false)

# ============================================================================
# CI
# ============================================================================
# The README's test command. Every step fails on its own error: a check that
# can't run is a failure.
# CI's checks run as five sequences side by side, each in its own order:
# release 1.0's function checks (model tests, the sign-off command's lock,
# design, bench, coverage and mutants), ECO 1's, ECO 2's and ECO 3's (the
# same checks of their configurations, and the simulator runs of ECO 2 and
# ECO 3) on CI_FUNCTION_JOBS cores each, and the layout and simulation
# checks on THREADS, which together ask for more than the 15 cores. No sequence reads what another writes. Each
# sequence's output is printed whole when it ends, and make warns that -j1 is
# forced in each.
CI_FUNCTION_JOBS ?= 4

test:
	$(MAKE) --no-print-directory -j5 --output-sync=recurse ci-function ci-function-eco1 ci-function-eco2 \
	    ci-function-eco3 ci-layout
	@echo "CI: all checks passed"

ci-function:
	$(MAKE) --no-print-directory -j1 model-test bench coverage ci-mutants SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

ci-function-eco1:
	$(MAKE) --no-print-directory -j1 bench-eco1 coverage-eco1 mutants-eco1 SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

# ECO 2's function checks are the top's, with its simulator runs
ci-function-eco2:
	$(MAKE) --no-print-directory -j1 model-test-eco2 lane-unchanged-eco2 lane-unchanged-eco2-bad \
	    bench-eco2 coverage-eco2 mutants-eco2 eco2-sim SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

# ECO 3's function checks are the lane's, the top's bench and the
# delay_flush runs on ECO 3's RTL and on release 1.2's, where they must fail
ci-function-eco3:
	$(MAKE) --no-print-directory -j1 bench-eco3 coverage-eco3 mutants-eco3 eco3-flush eco3-flush-release12 eco3-flush-take-bad \
	    SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

ci-layout:
	$(MAKE) --no-print-directory -j1 signoff-table-check ci-flow ci-early ci-floorplan ci-sim SIGNOFF_JOBS=$(THREADS)

ci-mutants: mutants

ci-flow: place-lane equiv-lane equiv-lane-bad place-top

ci-early: place-lane place-top
	$(SIGNOFF) run signoff/ctt_lane.toml $(signoff_jobs) --early build/ctt_lane/3_place.def --out $(CHECK_DIR)/ctt_lane-early
	$(SIGNOFF) run signoff/ctt_top.toml $(signoff_jobs) --early build/ctt_top/3_place.def --out $(CHECK_DIR)/ctt_top-early

ci-floorplan: check-floorplan-lane check-floorplan-top check-floorplan-bad

ci-sim: scan-lane scan-lane-bad xcheck-top xcheck-top-bad scan-load-rtl scan-load-bad scan-hunt \
        deskew-campaign deskew-campaign-bad cal-latency-rtl

# The top run scan_hunt on the RTL, and on a copy with mutant 101 where it
# must fail
scan-hunt:
	$(MAKE) --no-print-directory -f tests/proofs/proofs.mk catch-rx-hunt-position
