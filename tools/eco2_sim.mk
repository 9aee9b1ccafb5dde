# ----------------------------------------------------------------------------
# eco2_sim.mk : simulator runs of the ECO 2 testbenches
# ----------------------------------------------------------------------------
# Included after tools/eco_sim.mk and eco/eco2.mk, whose run macros, cell
# models and ECO2_SRC it uses. ECO2_SIM_SRC and ECO2_SIM_DIR let a later
# ECO run the same cases on its own sources, into a folder of its own.
ECO2_SIM_SRC    ?= $(ECO2_SRC)
ECO2_SIM_DIR    ?= $(ECO2_DIR)/sim
ECO2_TOP_BENCH   = $(ECO2_SIM_SRC)/tb/ctt_top_tb.sv
ECO2_CAL_CHECK   = $(ECO2_SIM_SRC)/tb/cal_latency_check.sv
ECO2_CASES      := $(PROJECT_DIR)/tests/gen_eco2_cases.py
ECO2_CASE_DIR   ?= $(PROJECT_DIR)/tests/cases/eco2

ECO2_LANE_NETLIST ?= $(ECO2_DIR)/ctt_lane/final/ctt_lane.v
ECO2_TOP_NETLIST  ?= $(ECO2_DIR)/ctt_top/fix/ctt_top.v

# $(1) design file of the copy
eco2_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; \
             print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO2_SIM_SRC)/$(1)))

ECO2_RTL_FILES  = $(call eco2_files,design.json)
ECO2_RTL11_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; \
                   print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO2_SRC11)/design.json))
ECO2_GATE_FILES = $(PROJECT_DIR)/rtl/ctt_pkg.sv $(CELL_MODELS_R) $(CELL_MODELS_L) $(CELL_SEQ_KIT) \
                  $(CELL_SEQ_L) $(CELL_EMPTY) $(ECO2_LANE_NETLIST) $(ECO2_TOP_NETLIST)

.PHONY: eco2-sim eco2-cases-check eco2-dr18 eco2-dr18-release11 eco2-dr18-release11-record eco2-dr18-final \
        eco2-deskew-campaign eco2-cal-latency-rtl eco2-replaced-top eco2-bc0-missed

eco2-sim: eco2-cases-check eco2-dr18 eco2-dr18-release11 eco2-deskew-campaign eco2-cal-latency-rtl \
          eco2-replaced-top eco2-bc0-missed

# ============================================================================
# Run macros
# ============================================================================
# $(1) folder, $(2) design files, $(3) more files
define eco2_top_files
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(SRAM_MODELS) $(ECO2_TOP_BENCH) $(3) > $(1)/files.f
endef

define eco2_netlists_present
	for netlist in $(ECO2_LANE_NETLIST) $(ECO2_TOP_NETLIST); do \
	    test -f $$netlist || { echo "$$netlist is missing (set ECO2_LANE_NETLIST and ECO2_TOP_NETLIST)"; exit 1; }; \
	done
endef

# ============================================================================
# Case of the delay change runs
# ============================================================================
# The committed case must equal what the model writes now
eco2-cases-check:
	rm -rf $(ECO2_SIM_DIR)/cases && mkdir -p $(ECO2_SIM_DIR)/cases
	python3 $(ECO2_CASES) --out $(ECO2_SIM_DIR)/cases
	diff -r -q $(ECO2_SIM_DIR)/cases $(ECO2_CASE_DIR)

# ============================================================================
# RELEASE_DELAY written in traffic (DR-18)
# ============================================================================
# Each point gives the earliest link's arrival T in core cycles, the words
# from the earliest to the latest link, the delay before the write, the
# value or values written and the write's timing against the release of
# crossing 8. All delays lie in the legal range of their arrivals.
ECO2_DR18_POINTS := review:20.0:16:74:55:mid before:20.0:16:74:55:before after:20.0:16:74:55:after \
                    drop48:26.0:0:80:32:mid drop1:20.0:8:74:73:mid skew24_drop:20.0:24:74:68:mid \
                    rise19:20.0:16:55:74:mid rise1:20.0:8:73:74:mid rise48:26.0:0:32:80:mid \
                    skew24_rise:20.0:24:68:74:mid same:20.0:16:74:74:mid \
                    sequence:20.0:16:74:55,74,74,73:mid

# The decreases, after which release 1.1 releases crossings that the
# specification leaves unreleased. Each run must fail at the first of their
# slots.
ECO2_DR18_DROPS := review before after drop48 drop1 skew24_drop sequence
ECO2_DR18_EARLY := cand_frame at edge [0-9]+, where no crossing is released, crossing [0-9]+ with delay

# The review's own case sets the fill error of the lanes whose kept frame
# the writer laps, although both delays are legal
ECO2_DR18_LAPPED := ^also: ERRORS after the write of 55 0018: expected 00000000 under mask 0000ff00, got [0-9a-f]{4}([1-9a-f][0-9a-f]|0[1-9a-f])00

# A line must not end in a blank, which xargs reads as continued
# $(1) points, $(2) more plusargs
eco2_dr18_runs = $(foreach point,$(1),"$(word 1,$(subst :, ,$(point))) +test=delay_change \
                 +early_arrival=$(word 2,$(subst :, ,$(point))) +skew=$(word 3,$(subst :, ,$(point))) \
                 +release=$(word 4,$(subst :, ,$(point))) +new_release=$(word 5,$(subst :, ,$(point))) \
                 +write=$(word 6,$(subst :, ,$(point)))$(if $(2), $(2))")

ECO2_DR18_DIR := $(ECO2_SIM_DIR)/dr18

eco2-dr18: $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_DR18_DIR)/rtl,$(ECO2_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO2_DR18_DIR)/rtl,,$(call eco2_dr18_runs,$(ECO2_DR18_POINTS)))
	grep -h "^DELAY" $(addprefix $(ECO2_DR18_DIR)/rtl/,$(addsuffix .log,$(call eco_point_names,$(ECO2_DR18_POINTS))))
	$(call eco_all_pass,$(ECO2_DR18_DIR)/rtl,$(call eco_point_names,$(ECO2_DR18_POINTS)))

# ECO 2's bench on release 1.1's RTL, kept going after the first failure
eco2-dr18-release11: eco2-src11 $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_DR18_DIR)/release11,$(ECO2_RTL11_FILES) $(CELL_SEQ_KIT))
	grep -c "build/eco2/src11/rtl/top_aligner.sv" $(ECO2_DR18_DIR)/release11/files.f
	$(call top_bench_runs,$(ECO2_DR18_DIR)/release11,, \
	    $(call eco2_dr18_runs,$(filter $(addsuffix :%,$(ECO2_DR18_DROPS)),$(ECO2_DR18_POINTS)),+keep_going))
	$(call eco_all_fail,$(ECO2_DR18_DIR)/release11,$(ECO2_DR18_DROPS),$(ECO2_DR18_EARLY))
	grep -E "$(ECO2_DR18_LAPPED)" $(ECO2_DR18_DIR)/release11/review.log
	@echo "release 1.1 released too early after every listed decrease, and lapped the kept frame in the review's case"

# Every point on release 1.1, for the record only
eco2-dr18-release11-record: eco2-src11 $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_DR18_DIR)/release11_record,$(ECO2_RTL11_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO2_DR18_DIR)/release11_record,,$(call eco2_dr18_runs,$(ECO2_DR18_POINTS),+keep_going)) \
	    | sort -V

eco2-dr18-final: $(ECO2_SIM_SRC)/.done $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(eco2_netlists_present)
	$(call eco2_top_files,$(ECO2_DR18_DIR)/final,$(ECO2_GATE_FILES))
	$(call top_bench_runs,$(ECO2_DR18_DIR)/final,-nospecify,$(call eco2_dr18_runs,$(ECO2_DR18_POINTS)))
	$(call eco_all_pass,$(ECO2_DR18_DIR)/final,$(call eco_point_names,$(ECO2_DR18_POINTS)))

# ============================================================================
# Release 1.1's checks on ECO 2's RTL
# ============================================================================
ECO2_DESKEW_DIR := $(ECO2_SIM_DIR)/deskew

eco2-deskew-campaign: $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_DESKEW_DIR),$(ECO2_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO2_DESKEW_DIR),,$(call deskew_points,$(DESKEW_SEEDS)))
	$(call deskew_table,$(ECO2_DESKEW_DIR),$(DESKEW_SEEDS))

# Every run must also measure exactly 3 cycles from the SRAM read to the
# fit input register
ECO2_CAL_DIR := $(ECO2_SIM_DIR)/cal_latency

eco2-cal-latency-rtl: $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_CAL_DIR)/rtl,$(ECO2_RTL_FILES) $(CELL_SEQ_KIT),$(ECO2_CAL_CHECK))
	$(call top_bench_runs,$(ECO2_CAL_DIR)/rtl,,$(foreach test,$(CAL_TESTS),"$(test) +test=$(test)"))
	$(call cal_verdict,$(ECO2_CAL_DIR)/rtl)
	for test in $(CAL_TESTS); do \
	    grep -qx "FIGURE cal_latency_cycles 3" $(ECO2_CAL_DIR)/rtl/$$test.log || { echo "$$test: not 3 cycles"; exit 1; }; \
	done

eco2-replaced-top: $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_SIM_DIR)/replaced_top,$(ECO2_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO2_SIM_DIR)/replaced_top,,$(call eco_top_points,$(ECO_TOP_POINTS)) $(ECO_ALL_LANES))
	$(call eco_all_pass,$(ECO2_SIM_DIR)/replaced_top,$(call eco_point_names,$(ECO_TOP_POINTS)) all7_27)

eco2-bc0-missed: $(ECO2_SIM_SRC)/.done
	$(call eco2_top_files,$(ECO2_SIM_DIR)/bc0_missed,$(ECO2_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO2_SIM_DIR)/bc0_missed,,"bc0_missed +test=bc0_missed")
	$(call eco_all_pass,$(ECO2_SIM_DIR)/bc0_missed,bc0_missed)

# ============================================================================
# Release 1.2's netlists
# ============================================================================
# The deskew campaign, the calibration latency and release 1.1's cases on
# the lane's spare netlist and the top's metal-only netlist. The cases of
# the calibration latency and the replaced frames are those of release 1.1.
.PHONY: eco2-deskew-campaign-final eco2-cal-latency eco2-cal-latency-final eco2-replaced-final eco2-xcheck-top

eco2-deskew-campaign-final: $(ECO2_SIM_SRC)/.done $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(eco2_netlists_present)
	$(call eco2_top_files,$(ECO2_DESKEW_DIR)_final,$(ECO2_GATE_FILES))
	$(call top_bench_runs,$(ECO2_DESKEW_DIR)_final,-nospecify,$(call deskew_points,$(DESKEW_SEEDS)))
	$(call deskew_table,$(ECO2_DESKEW_DIR)_final,$(DESKEW_SEEDS))

eco2-cal-latency: eco2-cal-latency-rtl eco2-cal-latency-final

eco2-cal-latency-final: $(ECO2_SIM_SRC)/.done $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(eco2_netlists_present)
	$(call eco2_top_files,$(ECO2_CAL_DIR)/final,$(ECO2_GATE_FILES),$(ECO2_CAL_CHECK))
	python3 $(CAL_PROBES) --top $(ECO2_TOP_NETLIST) --lane $(ECO2_LANE_NETLIST) --samples $(SAMPLES) \
	    --out $(ECO2_CAL_DIR)/final/cal_latency_probes.svh
	$(call top_bench_runs,$(ECO2_CAL_DIR)/final,-nospecify +define+CTT_NETLIST +incdir+$(ECO2_CAL_DIR)/final, \
	    $(foreach test,$(CAL_TESTS),"$(test) +test=$(test)"))
	$(call cal_verdict,$(ECO2_CAL_DIR)/final)
	for test in $(CAL_TESTS); do \
	    grep -qx "FIGURE cal_latency_cycles 3" $(ECO2_CAL_DIR)/final/$$test.log || { echo "$$test: not 3 cycles"; exit 1; }; \
	done

eco2-replaced-final: $(ECO2_SIM_SRC)/.done $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(eco2_netlists_present)
	$(call eco2_top_files,$(ECO2_SIM_DIR)/replaced_final,$(ECO2_GATE_FILES))
	$(call top_bench_runs,$(ECO2_SIM_DIR)/replaced_final,-nospecify,$(call eco_top_points,$(ECO_FINAL_POINTS)) \
	    $(ECO_ALL_LANES) "bc0_missed +test=bc0_missed")
	$(call eco_all_pass,$(ECO2_SIM_DIR)/replaced_final,$(call eco_point_names,$(ECO_FINAL_POINTS)) all7_27 bc0_missed)

# Unknown control outputs of ECO 2's RTL
ECO2_XCHECK_DIR := $(ECO2_SIM_DIR)/xcheck_top

eco2-xcheck-top: $(ECO2_SIM_SRC)/.done
	rm -rf $(ECO2_XCHECK_DIR) && mkdir -p $(ECO2_XCHECK_DIR)
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
	    $(ECO2_SIM_SRC)/design.json | sed 's|^|$(PROJECT_DIR)/|' > $(ECO2_XCHECK_DIR)/files.f
	grep -c "$(patsubst $(PROJECT_DIR)/%,%,$(ECO2_SIM_SRC))/rtl/" $(ECO2_XCHECK_DIR)/files.f
	ls $(SRAM_MODELS) $(CELL_SEQ_KIT) $(XCHECK_BENCH) >> $(ECO2_XCHECK_DIR)/files.f
	$(call xcheck_run,$(ECO2_XCHECK_DIR),)
