# ----------------------------------------------------------------------------
# eco_sim.mk : simulator runs of the ECO 1 testbenches
# ----------------------------------------------------------------------------
# Included after tools/sim.mk and eco/eco.mk, whose run macros, cell models
# and ECO_SRC it uses.
ECO_SIM_DIR     := $(ECO_DIR)/sim
ECO_LANE_BENCH  := $(ECO_SRC)/tb/ctt_lane_tb.sv
ECO_TOP_BENCH   := $(ECO_SRC)/tb/ctt_top_tb.sv
ECO_CAL_CHECK   := $(ECO_SRC)/tb/cal_latency_check.sv
ECO_CASES       := $(PROJECT_DIR)/tests/eco/gen_eco_cases.py

ECO_LANE_NETLIST ?= $(ECO_DIR)/ctt_lane/final/ctt_lane.v
ECO_TOP_NETLIST  ?= $(ECO_DIR)/ctt_top/final/ctt_top.v

# $(1) design file of the copy
eco_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; \
            print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_SRC)/$(1)))

ECO_RTL_FILES       = $(call eco_files,design.json)
ECO_LANE_RTL_FILES  = $(call eco_files,designs/ctt_lane.json)
ECO_GATE_FILES      = $(PROJECT_DIR)/rtl/ctt_pkg.sv $(CELL_MODELS_R) $(CELL_MODELS_L) $(CELL_SEQ_KIT) \
                      $(CELL_SEQ_L) $(CELL_EMPTY) $(ECO_LANE_NETLIST) $(ECO_TOP_NETLIST)

.PHONY: eco-sim eco-deskew-campaign eco-deskew-campaign-final eco-deskew-campaign-bad \
        eco-cal-latency eco-cal-latency-rtl eco-cal-latency-final eco-cal-latency-bad \
        eco-replaced-lane eco-replaced-top eco-bc0-missed eco-release10-fail eco-cases-check

eco-sim: eco-replaced-lane eco-replaced-top eco-bc0-missed eco-release10-fail eco-scan-load eco-scan-hunt \
         eco-deskew-campaign eco-deskew-campaign-bad eco-cal-latency-rtl

# ============================================================================
# Run macros
# ============================================================================
# $(1) folder, $(2) design files, $(3) more files
define eco_top_files
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(SRAM_MODELS) $(ECO_TOP_BENCH) $(3) > $(1)/files.f
endef

# Lane runs go two at a time, like the top runs of sim.mk, and each log
# ends with the simulator's exit status.
# $(1) folder, $(2) design files, $(3) lines of "log plusargs"
define eco_lane_runs
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(CELL_SEQ_KIT) $(ECO_LANE_BENCH) > $(1)/files.f
	printf '%s\n' $(3) | xargs -L 1 -P 2 sh -c 'log=$$0; cd $(PROJECT_DIR) && \
	    $(SIMULATOR) sim -f $(1)/files.f --top ctt_lane_tb --timescale 1ns/1fs --threads 1 \
	    --build-threads 1 "$$@" +period_ns=$(LANE_PERIOD_NS) > $(1)/$$log.log 2>&1; \
	    echo "EXIT $$?" >> $(1)/$$log.log; echo "$$log: $$(grep -m1 "^BENCH" $(1)/$$log.log)"'
endef

# Every log of the folder must pass
# $(1) folder, $(2) log names
define eco_all_pass
	for log in $(2); do \
	    grep -q "^BENCH PASS" $(1)/$$log.log && grep -q "^EXIT 0" $(1)/$$log.log \
	        || { echo "$$log failed"; exit 1; }; \
	done
endef

# ============================================================================
# Cases of the top runs
# ============================================================================
# The committed cases must equal what the model writes now
eco-cases-check:
	rm -rf $(ECO_SIM_DIR)/cases && mkdir -p $(ECO_SIM_DIR)/cases
	python3 $(ECO_CASES) --out $(ECO_SIM_DIR)/cases
	diff -r -q $(ECO_SIM_DIR)/cases $(PROJECT_DIR)/tests/eco/cases

# ============================================================================
# Replaced word 0 (DR-16) on the patched RTL
# ============================================================================
ECO_LANE_RUNS := overwrite replaced replaced_review replaced_reset phase_move

eco-replaced-lane: eco-src
	$(call eco_lane_runs,$(ECO_SIM_DIR)/replaced_lane,$(ECO_LANE_RTL_FILES), \
	    $(foreach run,$(ECO_LANE_RUNS),"$(run) +test=$(run)"))
	grep -h "unsafe crossings" $(addprefix $(ECO_SIM_DIR)/replaced_lane/,$(addsuffix .log,$(ECO_LANE_RUNS)))
	$(call eco_all_pass,$(ECO_SIM_DIR)/replaced_lane,$(ECO_LANE_RUNS))

# Earliest link arrival T and release delay of each top run: D - T from
# 53.9 to 60 at D = 75 and 76, the review's T = 19.9 at D = 77, and the
# reset value of RELEASE_DELAY with T from 6.56 to 7.27
ECO_TOP_POINTS := lag53_90:21.1:75 lag54_00:22.0:76 lag54_50:21.5:76 lag55_00:21.0:76 lag55_50:20.5:76 \
                  lag55_75:20.25:76 lag55_80:20.2:76 lag56_20:19.8:76 lag56_75:19.25:76 \
                  lag56_85:19.15:76 lag56_95:19.05:76 lag57_05:18.95:76 lag57_15:18.85:76 \
                  lag57_25:18.75:76 lag57_35:18.65:76 lag57_45:18.55:76 lag58_00:18.0:76 \
                  lag60_00:16.0:76 review:19.9:77 reset6_56:6.56:reset reset6_75:6.75:reset \
                  reset6_95:6.95:reset reset7_10:7.1:reset reset7_27:7.27:reset

# $(1) points
eco_top_points = $(foreach point,$(1),"$(word 1,$(subst :, ,$(point))) +test=replaced \
                 +early_arrival=$(word 2,$(subst :, ,$(point))) +release=$(word 3,$(subst :, ,$(point)))")
eco_point_names = $(foreach point,$(1),$(word 1,$(subst :, ,$(point))))

# Every link at D - T from 55.78 to 56.73, under the reset value
ECO_ALL_LANES := "all7_27 +test=replaced +early_arrival=7.27 +release=reset +all_lanes"

eco-replaced-top: eco-src
	$(call eco_top_files,$(ECO_SIM_DIR)/replaced_top,$(ECO_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_SIM_DIR)/replaced_top,,$(call eco_top_points,$(ECO_TOP_POINTS)) $(ECO_ALL_LANES))
	$(call eco_all_pass,$(ECO_SIM_DIR)/replaced_top,$(call eco_point_names,$(ECO_TOP_POINTS)) all7_27)

# ============================================================================
# Core reset just after a vtx_bc0 (DR-17) on the patched RTL
# ============================================================================
eco-bc0-missed: eco-src
	$(call eco_top_files,$(ECO_SIM_DIR)/bc0_missed,$(ECO_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_SIM_DIR)/bc0_missed,,"bc0_missed +test=bc0_missed")
	$(call eco_all_pass,$(ECO_SIM_DIR)/bc0_missed,bc0_missed)

# ============================================================================
# The same cases on release 1.0
# ============================================================================
# The patched testbenches on release 1.0's RTL. Every run listed here must
# fail with its expected line. In zero-delay simulation release 1.0 fails
# only where D - T lies between 55.75 and 56.75: the capture still comes
# before the replacement, so the data is right and no fill error is raised.
# From 56.75 on the replacement comes first, the lap bit catches it as in
# release 1.1, and those runs pass (eco-release10-record lists every point).
ECO_OLD_DIR := $(ECO_SIM_DIR)/release10

ECO_OLD_LANE := "overwrite +test=overwrite" "replaced55_80 +test=replaced +point=7" \
                "replaced56_20 +test=replaced +point=8" "reset7_27 +test=replaced_reset +point=4" \
                "move56_50 +test=phase_move +point=4"
ECO_OLD_TOP  := lag55_80:20.2:76 lag56_20:19.8:76 reset7_27:7.27:reset

# $(1) folder, $(2) log names, $(3) pattern of the failing line
define eco_all_fail
	for log in $(2); do \
	    grep -m1 "^BENCH" $(1)/$$log.log | grep -qE "^BENCH FAIL .*($(3))" \
	        || { echo "$$log did not fail as expected"; exit 1; }; \
	    echo "$$log: $$(grep -m1 "^BENCH FAIL" $(1)/$$log.log)"; \
	done
endef

eco-release10-fail: eco-src
	$(call eco_lane_runs,$(ECO_OLD_DIR)/lane,$(LANE_RTL_FILES),$(ECO_OLD_LANE))
	$(call eco_all_fail,$(ECO_OLD_DIR)/lane,overwrite replaced55_80 replaced56_20 reset7_27 move56_50,a good fit|no fill error)
	$(call eco_top_files,$(ECO_OLD_DIR)/top,$(RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_OLD_DIR)/top,,$(call eco_top_points,$(ECO_OLD_TOP)) $(ECO_ALL_LANES) \
	    "bc0_missed +test=bc0_missed")
	$(call eco_all_fail,$(ECO_OLD_DIR)/top,$(call eco_point_names,$(ECO_OLD_TOP)),read 0018: expected 00001000)
	$(call eco_all_fail,$(ECO_OLD_DIR)/top,all7_27,read 0018: expected 0000ff00)
	$(call eco_all_fail,$(ECO_OLD_DIR)/top,bc0_missed,read 0018: expected 00000000 under mask 0000ff00$(comma) got 0000ff00)
	@echo "release 1.0 failed every listed DR-16 and DR-17 case as it must"

# Every point on release 1.0, for the record only: the outcome of each run
# is listed and nothing is judged
ECO_OLD_POINTS := $(foreach point,$(shell seq 0 18),"replaced_$(point) +test=replaced +point=$(point)") \
                  $(foreach point,$(shell seq 0 4),"reset_$(point) +test=replaced_reset +point=$(point)") \
                  $(foreach point,$(shell seq 0 4),"move_$(point) +test=phase_move +point=$(point)") \
                  "review +test=replaced_review" "overwrite +test=overwrite"

.PHONY: eco-release10-record

eco-release10-record: eco-src
	$(call eco_lane_runs,$(ECO_OLD_DIR)/record_lane,$(LANE_RTL_FILES),$(ECO_OLD_POINTS)) | sort -V
	$(call eco_top_files,$(ECO_OLD_DIR)/record_top,$(RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_OLD_DIR)/record_top,,$(call eco_top_points,$(ECO_TOP_POINTS)) $(ECO_ALL_LANES)) | sort -V

# ============================================================================
# Deskew campaign and calibration latency on the patched RTL
# ============================================================================
ECO_DESKEW_DIR := $(ECO_SIM_DIR)/deskew

eco-deskew-campaign: eco-src
	$(call eco_top_files,$(ECO_DESKEW_DIR),$(ECO_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_DESKEW_DIR),,$(call deskew_points,$(DESKEW_SEEDS)))
	$(call deskew_table,$(ECO_DESKEW_DIR),$(DESKEW_SEEDS))

eco-deskew-campaign-final: eco-src $(CELL_MODELS_L) $(CELL_SEQ_L)
	for netlist in $(ECO_LANE_NETLIST) $(ECO_TOP_NETLIST); do \
	    test -f $$netlist || { echo "$$netlist is missing"; exit 1; }; \
	done
	$(call eco_top_files,$(ECO_DESKEW_DIR)_final,$(ECO_GATE_FILES))
	$(call top_bench_runs,$(ECO_DESKEW_DIR)_final,-nospecify,$(call deskew_points,$(DESKEW_SEEDS)))
	$(call deskew_table,$(ECO_DESKEW_DIR)_final,$(DESKEW_SEEDS))

# As deskew-campaign-bad: a run above the legal range and a missing run
ECO_DESKEW_BAD := $(ECO_SIM_DIR)/deskew_bad

eco-deskew-campaign-bad: eco-src
	$(call eco_top_files,$(ECO_DESKEW_BAD),$(ECO_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_DESKEW_BAD),,$(call deskew_point,1,low) $(call deskew_point,1,mid) \
	    $(call deskew_point,2,mid) $(call deskew_point,2,high) \
	    "seed1_high +test=deskew +seed=1 +release=above +keep_going")
	test ! -e $(ECO_DESKEW_BAD)/seed2_low.log
	if $(call deskew_table,$(ECO_DESKEW_BAD),1 2); then echo "deskew table passed bad runs"; false; fi
	grep -q "outside the legal range" $(ECO_DESKEW_BAD)/seed1_high.log
	grep -q "read 0018: expected 00000000" $(ECO_DESKEW_BAD)/seed1_high.log
	grep -qE "^- seed 1 high: .*outside the legal range" $(ECO_DESKEW_BAD)/deskew.rst
	grep -qE "^- seed 2 low: no log" $(ECO_DESKEW_BAD)/deskew.rst
	@echo "deskew table failed the run above the legal range and the missing run as it must"

ECO_CAL_DIR := $(ECO_SIM_DIR)/cal_latency

eco-cal-latency: eco-cal-latency-rtl eco-cal-latency-final

eco-cal-latency-rtl: eco-src
	$(call eco_top_files,$(ECO_CAL_DIR)/rtl,$(ECO_RTL_FILES) $(CELL_SEQ_KIT),$(ECO_CAL_CHECK))
	$(call top_bench_runs,$(ECO_CAL_DIR)/rtl,,$(foreach test,$(CAL_TESTS),"$(test) +test=$(test)"))
	$(call cal_verdict,$(ECO_CAL_DIR)/rtl)

eco-cal-latency-final: eco-src $(CELL_MODELS_L) $(CELL_SEQ_L)
	for netlist in $(ECO_LANE_NETLIST) $(ECO_TOP_NETLIST); do \
	    test -f $$netlist || { echo "$$netlist is missing"; exit 1; }; \
	done
	$(call eco_top_files,$(ECO_CAL_DIR)/final,$(ECO_GATE_FILES),$(ECO_CAL_CHECK))
	python3 $(CAL_PROBES) --top $(ECO_TOP_NETLIST) --lane $(ECO_LANE_NETLIST) --samples $(SAMPLES) \
	    --out $(ECO_CAL_DIR)/final/cal_latency_probes.svh
	$(call top_bench_runs,$(ECO_CAL_DIR)/final,-nospecify +define+CTT_NETLIST +incdir+$(ECO_CAL_DIR)/final, \
	    $(foreach test,$(CAL_TESTS),"$(test) +test=$(test)"))
	$(call cal_verdict,$(ECO_CAL_DIR)/final)

# A limit of 2 cycles must fail at the measured 3
eco-cal-latency-bad: eco-src
	$(call eco_top_files,$(ECO_CAL_DIR)/bad,$(ECO_RTL_FILES) $(CELL_SEQ_KIT),$(ECO_CAL_CHECK))
	$(call top_bench_runs,$(ECO_CAL_DIR)/bad,,"limit +test=deskew_min +cal_limit=2")
	grep -E "^(cal latency|FIGURE|CAL LATENCY)" $(ECO_CAL_DIR)/bad/limit.log
	grep -q "^CAL LATENCY FAIL" $(ECO_CAL_DIR)/bad/limit.log && ! grep -q "^EXIT 0" $(ECO_CAL_DIR)/bad/limit.log \
	    && grep -q "^FIGURE cal_latency_cycles 3" $(ECO_CAL_DIR)/bad/limit.log
	@echo "calibration latency check failed the limit of 2 cycles as it must"

# ============================================================================
# Runs that pulse scan_en in traffic
# ============================================================================
# scan_load catches the lane's frame-end mutant and scan_hunt the top's
# mutant 101 (lane 7 position not cleared on the way to HUNT), which the
# sign-off command counts as survivors. Both run on the RTL alone, because a
# netlist shifts its scan chains at the pulse. The receiver is the same in
# both releases, so the mutated copies are made from release 1.0's file.
ECO_SCAN_DIR := $(ECO_SIM_DIR)/scan

.PHONY: eco-scan-load eco-scan-hunt

eco-scan-load: eco-src
	cmp $(PROJECT_DIR)/rtl/lane_rx.sv $(ECO_SRC)/rtl/lane_rx.sv
	$(call eco_lane_runs,$(ECO_SCAN_DIR)/load,$(ECO_LANE_RTL_FILES),"scan_load +test=scan_load")
	$(call eco_all_pass,$(ECO_SCAN_DIR)/load,scan_load)
	rm -rf $(ECO_SCAN_DIR)/load_rtl && mkdir -p $(ECO_SCAN_DIR)/load_rtl
	sed "s/$(FRAME_END_RTL)/$(FRAME_END_BAD)/" $(ECO_SRC)/rtl/lane_rx.sv > $(ECO_SCAN_DIR)/load_rtl/lane_rx.sv
	grep -qF "$(FRAME_END_BAD)" $(ECO_SCAN_DIR)/load_rtl/lane_rx.sv
	$(call eco_lane_runs,$(ECO_SCAN_DIR)/load_bad,$(subst $(ECO_SRC)/rtl/lane_rx.sv,$(ECO_SCAN_DIR)/load_rtl/lane_rx.sv,$(ECO_LANE_RTL_FILES)),"scan_load +test=scan_load")
	grep -q "$(ECO_SCAN_DIR)/load_rtl/lane_rx.sv" $(ECO_SCAN_DIR)/load_bad/files.f
	grep -q "^BENCH FAIL scan_load" $(ECO_SCAN_DIR)/load_bad/scan_load.log
	@echo "scan_load passed the patched RTL and failed the frame end at word 13 as required"

eco-scan-hunt: eco-src
	cmp $(PROJECT_DIR)/rtl/lane_rx.sv $(ECO_SRC)/rtl/lane_rx.sv
	rm -rf $(ECO_SCAN_DIR)/hunt_rtl && mkdir -p $(ECO_SCAN_DIR)/hunt_rtl
	cd $(PROJECT_DIR) && $(PYTHON) tests/proofs/mutants.py rx_hunt_position $(ECO_SCAN_DIR)/hunt_rtl rtl/lane_rx.sv
	$(call eco_top_files,$(ECO_SCAN_DIR)/hunt,$(ECO_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO_SCAN_DIR)/hunt,,"scan_hunt +test=scan_hunt")
	$(call eco_top_files,$(ECO_SCAN_DIR)/hunt_mutant,$(subst $(ECO_SRC)/rtl/lane_rx.sv,$(ECO_SCAN_DIR)/hunt_rtl/gate/lane_rx.sv,$(ECO_RTL_FILES)) $(CELL_SEQ_KIT))
	grep -q "$(ECO_SCAN_DIR)/hunt_rtl/gate/lane_rx.sv" $(ECO_SCAN_DIR)/hunt_mutant/files.f
	$(call top_bench_runs,$(ECO_SCAN_DIR)/hunt_mutant,,"scan_hunt +test=scan_hunt")
	$(call eco_all_pass,$(ECO_SCAN_DIR)/hunt,scan_hunt)
	grep -q "^BENCH FAIL scan_hunt: ERRORS after the crossing of the loaded word 0" $(ECO_SCAN_DIR)/hunt_mutant/scan_hunt.log
	@echo "scan_hunt passed the patched RTL and failed mutant 101 as required"

# ============================================================================
# Replaced word 0 and the missed vtx_bc0 on the final netlists
# ============================================================================
ECO_FINAL_POINTS := lag53_90:21.1:75 lag55_80:20.2:76 lag56_20:19.8:76 review:19.9:77 reset7_27:7.27:reset

.PHONY: eco-replaced-final

eco-replaced-final: eco-src $(CELL_MODELS_L) $(CELL_SEQ_L)
	for netlist in $(ECO_LANE_NETLIST) $(ECO_TOP_NETLIST); do \
	    test -f $$netlist || { echo "$$netlist is missing"; exit 1; }; \
	done
	$(call eco_top_files,$(ECO_SIM_DIR)/replaced_final,$(ECO_GATE_FILES))
	$(call top_bench_runs,$(ECO_SIM_DIR)/replaced_final,-nospecify,$(call eco_top_points,$(ECO_FINAL_POINTS)) \
	    $(ECO_ALL_LANES) "bc0_missed +test=bc0_missed")
	$(call eco_all_pass,$(ECO_SIM_DIR)/replaced_final,$(call eco_point_names,$(ECO_FINAL_POINTS)) all7_27 bc0_missed)

# ============================================================================
# Unknown control outputs of the patched top
# ============================================================================
ECO_XCHECK_DIR := $(ECO_SIM_DIR)/xcheck_top

.PHONY: eco-xcheck-top

eco-xcheck-top: eco-src
	rm -rf $(ECO_XCHECK_DIR) && mkdir -p $(ECO_XCHECK_DIR)
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
	    $(ECO_SRC)/design.json | sed 's|^|$(PROJECT_DIR)/|' > $(ECO_XCHECK_DIR)/files.f
	grep -c "build/eco/src/rtl/" $(ECO_XCHECK_DIR)/files.f
	ls $(SRAM_MODELS) $(CELL_SEQ_KIT) $(XCHECK_BENCH) >> $(ECO_XCHECK_DIR)/files.f
	$(call xcheck_run,$(ECO_XCHECK_DIR),)
