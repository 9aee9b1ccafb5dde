# ----------------------------------------------------------------------------
# sim.mk : scan shift and unknown-state simulations
# ----------------------------------------------------------------------------
# Included after flow.mk, whose BUILD_DIR and PLATFORM_DIR it uses.
SIM_DIR      := $(BUILD_DIR)/sim
SIM_THREADS  := 4
SIMULATOR    := poppy
VERILATOR    ?= verilator
SCAN_SEED    ?= 1
XCHECK_SEED  ?= 1

LANE_NETLIST ?= $(BUILD_DIR)/ctt_lane/3_place.v
TOP_NETLIST  ?= $(BUILD_DIR)/ctt_top/3_place.v

.PHONY: scan-lane scan-top scan-lane-bad xcheck-top xcheck-top-bad

# ============================================================================
# Cell models
# ============================================================================
# The kit has models of the R cells only. The L cells are the same logic,
# so a renamed copy outside the repository stands in for them. Verilator
# runs the kit's sequential models as combinational logic, so the scan
# benches take their own models of those cells.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_R  := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_, INVBUF_RVT_TT_201020.v \
                  SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v)
CELL_SEQ_KIT   := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_SEQ_SCAN  := $(PROJECT_DIR)/tests/scan/seq_cells.v
CELL_MODELS_L  := $(SIM_DIR)/cells/models_L.v

$(CELL_MODELS_L): $(CELL_MODELS_R) $(PROJECT_DIR)/tools/sim.mk
	mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS_R) > $@
	grep -q "module FAx1_ASAP7_75t_L" $@

# Tap and fill cells have no pins
CELL_EMPTY := $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS := $(wildcard $(PROJECT_DIR)/rtl/macros/*.v)

# The netlists are made only where missing, so that a run never starts the
# layout flow on its own.
$(BUILD_DIR)/ctt_lane/3_place.v:
	$(MAKE) place-lane

$(BUILD_DIR)/ctt_top/3_place.v:
	$(MAKE) place-top

# ============================================================================
# Scan shift
# ============================================================================
SCAN_BENCH  := $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv
SCAN_CHAINS := $(PROJECT_DIR)/scripts/scan_chains.py

# The netlists hold thousands of cells of one kind, so warnings stop
# nothing. Unknown starting states are random in two-state simulation.
# Compiling the model takes far longer than running it, so the C++ is
# built without optimization.
scan_verilate = $(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                -Wno-SPECIFYIGN --x-initial unique --x-assign unique --timescale 1ns/1ps \
                -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb

# $(1) folder, $(2) level, $(3) netlists
define scan_chains
	rm -rf $(1) && mkdir -p $(1)
	python3 $(SCAN_CHAINS) --top $(2) $(addprefix --netlist ,$(3)) --out $(1)/scan_chains.svh \
	    > $(1)/chains.log 2>&1; status=$$?; cat $(1)/chains.log; exit $$status
endef

# $(1) folder with scan_chains.svh, $(2) netlists, $(3) defines and options
define scan_build
	cd $(1) && /usr/bin/time -f "scan shift build: %e s" $(scan_verilate) -Mdir obj +incdir+$(1) $(3) \
	    $(CELL_MODELS_R) $(CELL_MODELS_L) $(CELL_SEQ_SCAN) $(CELL_EMPTY) $(SRAM_MODELS) $(2) $(SCAN_BENCH) \
	    > build.log 2>&1 || (tail -30 build.log; false)
	grep "scan shift build" $(1)/build.log
endef

# $(1) folder
define scan_run
	cd $(1) && /usr/bin/time -f "scan shift run: %e s" obj/Vscan_shift_tb +verilator+rand+reset+2 \
	    +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) > run.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|SCAN|scan)" run.log; exit $$status
endef

scan-lane: $(LANE_NETLIST) $(CELL_MODELS_L)
	$(call scan_chains,$(SIM_DIR)/scan_lane,ctt_lane,$(LANE_NETLIST))
	$(call scan_build,$(SIM_DIR)/scan_lane,$(LANE_NETLIST),)
	$(call scan_run,$(SIM_DIR)/scan_lane)

# The top reads the placed lane as its ctt_lane, compiled once for all
# eight instances.
scan-top: $(LANE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS_L)
	$(call scan_chains,$(SIM_DIR)/scan_top,ctt_top,$(LANE_NETLIST) $(TOP_NETLIST))
	printf '`verilator_config\nno_inline -module "ctt_lane"\n' > $(SIM_DIR)/scan_top/lane_once.vlt
	$(call scan_build,$(SIM_DIR)/scan_top,$(LANE_NETLIST) $(TOP_NETLIST),-DSCAN_TOP lane_once.vlt)
	$(call scan_run,$(SIM_DIR)/scan_top)

# ============================================================================
# Scan shift seen to fail
# ============================================================================
# A copy of the lane in which the scan input of aln_crossing_q[5] is tied
# low, so that its chain is cut. The tracer must refuse the copy. The
# chains are then traced on the intact netlist, and the run must fail
# exactly one chain and pass the others.
LANE_BAD      := $(SIM_DIR)/scan_lane_bad
LANE_BAD_FLOP := aln_crossing_q\[5\]\$$_DFF_P_

scan-lane-bad: $(LANE_NETLIST) $(CELL_MODELS_L)
	$(call scan_chains,$(LANE_BAD),ctt_lane,$(LANE_NETLIST))
	sed -z -E 's/(\\$(LANE_BAD_FLOP) +\([^;]*\.SI\()[^)]*\)/\11'"'"'b0)/' $(LANE_NETLIST) \
	    > $(LANE_BAD)/ctt_lane_bad.v
	grep -A5 '$(LANE_BAD_FLOP)' $(LANE_BAD)/ctt_lane_bad.v | grep -q "\.SI(1'b0)"
	! python3 $(SCAN_CHAINS) --top ctt_lane --netlist $(LANE_BAD)/ctt_lane_bad.v \
	    --out $(LANE_BAD)/bad.svh > $(LANE_BAD)/bad_chains.log 2>&1
	cat $(LANE_BAD)/bad_chains.log
	$(call scan_build,$(LANE_BAD),$(LANE_BAD)/ctt_lane_bad.v,)
	if ($(call scan_run,$(LANE_BAD))); then echo "scan shift passed a cut chain"; false; \
	else test $$(grep -c "^FAIL chain" $(LANE_BAD)/run.log) -eq 1 \
	    && test $$(grep -c "^PASS chain" $(LANE_BAD)/run.log) -eq 3 \
	    && echo "scan shift failed the cut chain as it must"; fi

# ============================================================================
# Unknown control outputs
# ============================================================================
# The top RTL in four states, with the SRAM models and the kit's sequential
# model for the clock gate cell, which the RTL instantiates.
XCHECK_BENCH := $(PROJECT_DIR)/tests/xcheck/ctt_top_xcheck_tb.sv

# $(1) folder
define xcheck_files
	rm -rf $(1) && mkdir -p $(1)
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
	    $(PROJECT_DIR)/design.json | sed 's|^|$(PROJECT_DIR)/|' > $(1)/files.f
	ls $(SRAM_MODELS) $(CELL_SEQ_KIT) $(XCHECK_BENCH) >> $(1)/files.f
endef

# $(1) folder, $(2) plusargs
define xcheck_run
	cd $(1) && /usr/bin/time -f "xcheck: %e s" $(SIMULATOR) sim -f files.f --top ctt_top_xcheck_tb \
	    --seed $(XCHECK_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2) \
	    > run.log 2>&1; status=$$?; grep -E "XCHECK|xcheck|apb|resets|driving" run.log; exit $$status
endef

xcheck-top:
	$(call xcheck_files,$(SIM_DIR)/xcheck_top)
	$(call xcheck_run,$(SIM_DIR)/xcheck_top,)

# The same run with one read from an unknown address must fail
xcheck-top-bad:
	$(call xcheck_files,$(SIM_DIR)/xcheck_top_bad)
	if ($(call xcheck_run,$(SIM_DIR)/xcheck_top_bad,+x_input=paddr)); \
	then echo "unknown check passed an unknown input"; false; \
	else grep -q "XCHECK unknown" $(SIM_DIR)/xcheck_top_bad/run.log \
	    && echo "unknown check failed the unknown input as it must"; fi

# ============================================================================
# Lane scan_en load run
# ============================================================================
# The run pulses scan_en at one rx edge in traffic. The RTL then loads every
# buffer entry, while a scan-inserted netlist shifts its chains, so the run
# is read on the RTL alone: as it stands, where it must pass, and with the
# receiver's frame end also taken at word 13, where it must fail.
LANE_DESIGN    := $(PROJECT_DIR)/designs/ctt_lane.json
LANE_BENCH     := $(PROJECT_DIR)/tb/ctt_lane_tb.sv
LANE_RTL_FILES  = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; \
                  print(' '.join(json.load(open('$(LANE_DESIGN)'))['files']))"))
LANE_PERIOD_NS  = $(shell python3 -c "import json; print(json.load(open('$(LANE_DESIGN)'))['clocks'][0]['period_ns'])")
SCAN_LOAD_DIR  := $(SIM_DIR)/scan_load
FRAME_END_RTL  := assign frame_end   = (position_q == 4'd15);
FRAME_END_BAD  := assign frame_end   = ((position_q | 4'd2) == 4'd15);

.PHONY: scan-load-rtl scan-load-bad

# $(1) folder, $(2) design files
define scan_load_run
	printf '%s\n' $(2) $(CELL_SEQ_KIT) $(LANE_BENCH) > $(1)/files.f
	cd $(PROJECT_DIR) && $(SIMULATOR) sim -f $(1)/files.f --top ctt_lane_tb --timescale 1ns/1fs \
	    --threads 1 --build-threads 1 +test=scan_load +period_ns=$(LANE_PERIOD_NS) > $(1)/run.log 2>&1; \
	    echo "EXIT $$?" >> $(1)/run.log
	grep -E "^(phase|BENCH|EXIT)" $(1)/run.log
endef

scan-load-rtl:
	rm -rf $(SCAN_LOAD_DIR)/rtl && mkdir -p $(SCAN_LOAD_DIR)/rtl
	$(call scan_load_run,$(SCAN_LOAD_DIR)/rtl,$(LANE_RTL_FILES))
	grep -q "^BENCH PASS" $(SCAN_LOAD_DIR)/rtl/run.log && grep -q "^EXIT 0" $(SCAN_LOAD_DIR)/rtl/run.log

scan-load-bad:
	rm -rf $(SCAN_LOAD_DIR)/bad && mkdir -p $(SCAN_LOAD_DIR)/bad
	sed "s/$(FRAME_END_RTL)/$(FRAME_END_BAD)/" $(PROJECT_DIR)/rtl/lane_rx.sv > $(SCAN_LOAD_DIR)/bad/lane_rx.sv
	grep -qF "$(FRAME_END_BAD)" $(SCAN_LOAD_DIR)/bad/lane_rx.sv
	$(call scan_load_run,$(SCAN_LOAD_DIR)/bad,$(subst $(PROJECT_DIR)/rtl/lane_rx.sv,$(SCAN_LOAD_DIR)/bad/lane_rx.sv,$(LANE_RTL_FILES)))
	if grep -q "^BENCH PASS" $(SCAN_LOAD_DIR)/bad/run.log; then echo "scan_load passed the frame end at word 13"; false; fi
	grep -q "^BENCH FAIL scan_load" $(SCAN_LOAD_DIR)/bad/run.log
	@echo "scan_load failed the frame end at word 13 as it must"

# ============================================================================
# Top testbench runs with the simulator
# ============================================================================
TOP_BENCH      := $(PROJECT_DIR)/tb/ctt_top_tb.sv
CORE_PERIOD_NS  = $(shell python3 -c "import json; print(json.load(open('$(PROJECT_DIR)/design.json'))['clocks'][0]['period_ns'])")
SAMPLES         = $(shell sed -n 's/.*int SAMPLES *= *\([0-9]*\);.*/\1/p' $(PROJECT_DIR)/rtl/ctt_pkg.sv)
RTL_FILES       = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; \
                  print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))

# The final netlists run in four states from unknown, with the kit's cell
# models and renamed copies for the L cells. The lanes are read from the
# lane's own netlist, and every macro pin and register keeps its name.
GATE_LANE_NETLIST ?= $(LANE_FINAL)/ctt_lane.v
GATE_TOP_NETLIST  ?= $(TOP_FINAL)/ctt_top.v
CELL_SEQ_L        := $(SIM_DIR)/cells/seq_L.v
GATE_FILES         = $(PROJECT_DIR)/rtl/ctt_pkg.sv $(CELL_MODELS_R) $(CELL_MODELS_L) $(CELL_SEQ_KIT) \
                     $(CELL_SEQ_L) $(CELL_EMPTY) $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST)

$(CELL_SEQ_L): $(CELL_SEQ_KIT) $(PROJECT_DIR)/tools/sim.mk
	mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_SEQ_KIT) > $@
	grep -q "module SDFHx1_ASAP7_75t_L" $@

define gate_netlists_present
	for netlist in $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST); do \
	    test -f $$netlist || { echo "$$netlist is missing (make final-lane final-top)"; exit 1; }; \
	done
endef

# $(1) folder, $(2) design files, $(3) more files
define top_bench_files
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(SRAM_MODELS) $(TOP_BENCH) $(3) > $(1)/files.f
endef

# Runs go two at a time, with one simulation thread each. The simulator
# exits 0 after a BENCH FAIL line, so every log ends with the exit status
# and is judged on both. Each line of the list gives a log name and the
# plusargs of its run.
# $(1) folder, $(2) simulator options, $(3) lines of "log plusargs"
define top_bench_runs
	printf '%s\n' $(3) | xargs -L 1 -P 2 sh -c 'log=$$0; cd $(PROJECT_DIR) && \
	    $(SIMULATOR) sim -f $(1)/files.f --top ctt_top_tb --timescale 1ns/1fs --threads 1 \
	    --build-threads 1 $(2) "$$@" +period_ns=$(CORE_PERIOD_NS) > $(1)/$$log.log 2>&1; \
	    echo "EXIT $$?" >> $(1)/$$log.log; echo "$$log: $$(grep -m1 "^BENCH" $(1)/$$log.log)"'
endef

.PHONY: deskew-campaign deskew-campaign-final deskew-campaign-bad \
        cal-latency cal-latency-rtl cal-latency-final cal-latency-bad

# ============================================================================
# Deskew campaign
# ============================================================================
# Every seed draws its own link offsets, 0 and 24 words always among them,
# and its own rx clock phases. It runs at the low end, the middle and the
# high end of the legal release delay that its arrival times give.
DESKEW_DIR    := $(SIM_DIR)/deskew
DESKEW_SEEDS  ?= $(shell seq 1 24)
DESKEW_POINTS := low mid high
DESKEW_TABLE  := $(PROJECT_DIR)/scripts/deskew_table.py

# $(1) seed, $(2) release point
deskew_point  = "seed$(1)_$(2) +test=deskew +seed=$(1) +release=$(2)"

# $(1) seeds
deskew_points = $(foreach seed,$(1),$(foreach point,$(DESKEW_POINTS),$(call deskew_point,$(seed),$(point))))

# $(1) folder, $(2) seeds
define deskew_table
	python3 $(DESKEW_TABLE) --logs $(1) --seeds $(2) --points $(DESKEW_POINTS) --out $(1)/deskew
endef

deskew-campaign:
	$(call top_bench_files,$(DESKEW_DIR),$(RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(DESKEW_DIR),,$(call deskew_points,$(DESKEW_SEEDS)))
	$(call deskew_table,$(DESKEW_DIR),$(DESKEW_SEEDS))

deskew-campaign-final: $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(gate_netlists_present)
	$(call top_bench_files,$(DESKEW_DIR)_final,$(GATE_FILES))
	$(call top_bench_runs,$(DESKEW_DIR)_final,-nospecify,$(call deskew_points,$(DESKEW_SEEDS)))
	$(call deskew_table,$(DESKEW_DIR)_final,$(DESKEW_SEEDS))

# Seeds 1 and 2, with seed 1's high run replaced by one whose release delay
# lies above the legal range (kept going so the design's own errors show)
# and seed 2's low run left out. The table must fail on both.
DESKEW_BAD := $(SIM_DIR)/deskew_bad

deskew-campaign-bad:
	$(call top_bench_files,$(DESKEW_BAD),$(RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(DESKEW_BAD),,$(call deskew_point,1,low) $(call deskew_point,1,mid) \
	    $(call deskew_point,2,mid) $(call deskew_point,2,high) \
	    "seed1_high +test=deskew +seed=1 +release=above +keep_going")
	test ! -e $(DESKEW_BAD)/seed2_low.log
	if $(call deskew_table,$(DESKEW_BAD),1 2); then echo "deskew table passed bad runs"; false; fi
	grep -q "outside the legal range" $(DESKEW_BAD)/seed1_high.log
	grep -q "read 0018: expected 00000000" $(DESKEW_BAD)/seed1_high.log
	grep -qE "^- seed 1 high: .*outside the legal range" $(DESKEW_BAD)/deskew.rst
	grep -qE "^- seed 2 low: no log" $(DESKEW_BAD)/deskew.rst
	@echo "deskew table failed the run above the legal range and the missing run as it must"

# ============================================================================
# Calibration latency
# ============================================================================
# The checker is bound into ctt_top and measures every row from its SRAM
# read to the fit input register of its lane, in every top run.
CAL_DIR    := $(SIM_DIR)/cal_latency
CAL_CHECK  := $(PROJECT_DIR)/tb/cal_latency_check.sv
CAL_PROBES := $(PROJECT_DIR)/scripts/cal_probes.py
CAL_TESTS  := deskew_min deskew_max resets apb_traffic vertex seeds workload

# $(1) folder
define cal_verdict
	grep -hE "^(cal latency|FIGURE|CAL LATENCY)" $(foreach test,$(CAL_TESTS),$(1)/$(test).log)
	for test in $(CAL_TESTS); do \
	    grep -q "^BENCH PASS" $(1)/$$test.log && grep -q "^CAL LATENCY PASS" $(1)/$$test.log \
	        && grep -q "^EXIT 0" $(1)/$$test.log || { echo "$$test failed"; exit 1; }; \
	done
endef

cal-latency: cal-latency-rtl cal-latency-final

cal-latency-rtl:
	$(call top_bench_files,$(CAL_DIR)/rtl,$(RTL_FILES) $(CELL_SEQ_KIT),$(CAL_CHECK))
	$(call top_bench_runs,$(CAL_DIR)/rtl,,$(foreach test,$(CAL_TESTS),"$(test) +test=$(test)"))
	$(call cal_verdict,$(CAL_DIR)/rtl)

cal-latency-final: $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(gate_netlists_present)
	$(call top_bench_files,$(CAL_DIR)/final,$(GATE_FILES),$(CAL_CHECK))
	python3 $(CAL_PROBES) --top $(GATE_TOP_NETLIST) --lane $(GATE_LANE_NETLIST) --samples $(SAMPLES) \
	    --out $(CAL_DIR)/final/cal_latency_probes.svh
	$(call top_bench_runs,$(CAL_DIR)/final,-nospecify +define+CTT_NETLIST +incdir+$(CAL_DIR)/final, \
	    $(foreach test,$(CAL_TESTS),"$(test) +test=$(test)"))
	$(call cal_verdict,$(CAL_DIR)/final)

# A limit of 2 cycles on the RTL must fail at the measured 3, and the probe
# script must refuse a lane netlist in which one bit of the fit's input row
# has lost its register name.
CAL_BAD      := $(CAL_DIR)/bad
CAL_BAD_FLOP := u_fit.pedestal_q\[3\]\$$_DFF_P_

cal-latency-bad:
	$(call top_bench_files,$(CAL_BAD),$(RTL_FILES) $(CELL_SEQ_KIT),$(CAL_CHECK))
	$(call top_bench_runs,$(CAL_BAD),,"limit +test=deskew_min +cal_limit=2")
	grep -E "^(cal latency|FIGURE|CAL LATENCY)" $(CAL_BAD)/limit.log
	grep -q "^CAL LATENCY FAIL" $(CAL_BAD)/limit.log && ! grep -q "^EXIT 0" $(CAL_BAD)/limit.log \
	    && grep -q "^FIGURE cal_latency_cycles 3" $(CAL_BAD)/limit.log
	$(gate_netlists_present)
	sed 's/\\$(CAL_BAD_FLOP)/\\u_fit.pedestal_q_lost/' $(GATE_LANE_NETLIST) > $(CAL_BAD)/ctt_lane_bad.v
	grep -q 'u_fit.pedestal_q_lost' $(CAL_BAD)/ctt_lane_bad.v
	! python3 $(CAL_PROBES) --top $(GATE_TOP_NETLIST) --lane $(CAL_BAD)/ctt_lane_bad.v \
	    --samples $(SAMPLES) --out $(CAL_BAD)/probes.svh
	@echo "calibration latency check failed the tight limit and the renamed flop as it must"
