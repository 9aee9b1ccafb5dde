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
