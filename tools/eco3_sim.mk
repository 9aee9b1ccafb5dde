# ----------------------------------------------------------------------------
# eco3_sim.mk : simulator runs of the ECO 3 testbench
# ----------------------------------------------------------------------------
# Included after tools/eco2_sim.mk and eco/eco3.mk, whose run macros, cell
# models, ECO3_SRC and ECO3_SRC12 it uses.
ECO3_SIM_DIR   := $(ECO3_DIR)/sim
ECO3_TOP_BENCH := $(ECO3_SRC)/tb/ctt_top_tb.sv
ECO3_TAKE_CHECK := $(ECO3_SRC)/tb/flush_take_check.sv

ECO3_LANE_NETLIST ?= $(ECO3_DIR)/ctt_lane/final/ctt_lane.v
ECO3_TOP_NETLIST  ?= $(ECO3_DIR)/ctt_top/final/ctt_top.v

# $(1) folder of the copy
eco3_files = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; \
             print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1)/design.json))

ECO3_RTL_FILES   = $(call eco3_files,$(ECO3_SRC))
ECO3_RTL12_FILES = $(call eco3_files,$(ECO3_SRC12))
ECO3_GATE_FILES  = $(PROJECT_DIR)/rtl/ctt_pkg.sv $(CELL_MODELS_R) $(CELL_MODELS_L) $(CELL_SEQ_KIT) \
                   $(CELL_SEQ_L) $(CELL_EMPTY) $(ECO3_LANE_NETLIST) $(ECO3_TOP_NETLIST)

.PHONY: eco3-flush eco3-flush-release12 eco3-flush-final eco3-flush-take-bad

# ============================================================================
# Run macros
# ============================================================================
# $(1) folder, $(2) design files
define eco3_top_files
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(2) $(SRAM_MODELS) $(ECO3_TOP_BENCH) $(ECO3_TAKE_CHECK) > $(1)/files.f
endef

# Every run's bound check must have measured each take at its planned edge
# $(1) folder, $(2) run names
define eco3_takes_pass
	for run in $(2); do \
	    grep -h "^FLUSH TAKE [0-9]" $(1)/$$run.log | sed "s/^/$$run: /"; \
	    grep -q "^FLUSH TAKE PASS" $(1)/$$run.log || { echo "$$run: takes not measured at their planned edges"; exit 1; }; \
	done
endef

define eco3_netlists_present
	for netlist in $(ECO3_LANE_NETLIST) $(ECO3_TOP_NETLIST); do \
	    test -f $$netlist || { echo "$$netlist is missing (set ECO3_LANE_NETLIST and ECO3_TOP_NETLIST)"; exit 1; }; \
	done
endef

# ============================================================================
# RELEASE_DELAY taken at each edge of the gap
# ============================================================================
# Each point gives the earliest link's arrival T in core cycles, the words
# from the earliest to the latest link, the delay before the writes, the
# value or values written and the gap edge R + 50, 51 or 52 that takes the
# first write. A second value is written while the first write's restart
# runs, and the core takes it at R + 50 of crossing Y's gap.
ECO3_FLUSH_POINTS := drop2_take50:20.0:16:74:72:50 drop2_take51:20.0:16:74:72:51 drop2_take52:20.0:16:74:72:52 \
                     rise1_take50:20.0:16:72:73:50 rise1_take51:20.0:16:72:73:51 rise1_take52:20.0:16:72:73:52 \
                     drop19_take52:20.0:16:74:55:52 rise19_take52:20.0:16:55:74:52 \
                     twice_rise:20.0:16:74:72,73:52 twice_drop:20.0:16:74:72,55:52

# Release 1.2 keeps the history's valid bits over a flush that comes after
# the last word of L. After a take at R + 52 it must fit L unflagged, fail
# there, and fit Y unflagged too. Its takes at R + 50 and R + 51 must pass.
ECO3_FLUSH_LATE      := drop2_take52 rise1_take52 drop19_take52 rise19_take52 twice_rise twice_drop
ECO3_FLUSH_EARLY     := drop2_take50 drop2_take51 rise1_take50 rise1_take51
ECO3_FLUSH_UNFLAGGED := crossing [0-9]+ \(lane flag after a flush, L\): expected 0:,
ECO3_FLUSH_REJOIN    := ^also: crossing [0-9]+ \(lane flag after a flush, Y\): expected 0:,

# $(1) points, $(2) more plusargs
eco3_flush_runs = $(foreach point,$(1),"$(word 1,$(subst :, ,$(point))) +test=delay_flush \
                  +early_arrival=$(word 2,$(subst :, ,$(point))) +skew=$(word 3,$(subst :, ,$(point))) \
                  +release=$(word 4,$(subst :, ,$(point))) +new_release=$(word 5,$(subst :, ,$(point))) \
                  +take=$(word 6,$(subst :, ,$(point)))$(if $(2), $(2))")

ECO3_FLUSH_DIR := $(ECO3_SIM_DIR)/flush

eco3-flush: eco3-src
	$(call eco3_top_files,$(ECO3_FLUSH_DIR)/rtl,$(ECO3_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO3_FLUSH_DIR)/rtl,,$(call eco3_flush_runs,$(ECO3_FLUSH_POINTS)))
	$(call eco3_takes_pass,$(ECO3_FLUSH_DIR)/rtl,$(call eco_point_names,$(ECO3_FLUSH_POINTS)))
	$(call eco_all_pass,$(ECO3_FLUSH_DIR)/rtl,$(call eco_point_names,$(ECO3_FLUSH_POINTS)))

# ECO 3's bench on release 1.2's RTL, kept going after the first failure
eco3-flush-release12: eco3-src12 eco3-src
	$(call eco3_top_files,$(ECO3_FLUSH_DIR)/release12,$(ECO3_RTL12_FILES) $(CELL_SEQ_KIT))
	grep -c "build/eco3/src12/rtl/lane_history.sv" $(ECO3_FLUSH_DIR)/release12/files.f
	$(call top_bench_runs,$(ECO3_FLUSH_DIR)/release12,,$(call eco3_flush_runs,$(ECO3_FLUSH_POINTS),+keep_going))
	$(call eco3_takes_pass,$(ECO3_FLUSH_DIR)/release12,$(call eco_point_names,$(ECO3_FLUSH_POINTS)))
	$(call eco_all_fail,$(ECO3_FLUSH_DIR)/release12,$(ECO3_FLUSH_LATE),$(ECO3_FLUSH_UNFLAGGED))
	for log in $(ECO3_FLUSH_LATE); do \
	    grep -qE "$(ECO3_FLUSH_REJOIN)" $(ECO3_FLUSH_DIR)/release12/$$log.log \
	        || { echo "$$log: crossing Y was not reported unflagged"; exit 1; }; \
	done
	$(call eco_all_pass,$(ECO3_FLUSH_DIR)/release12,$(ECO3_FLUSH_EARLY))
	@echo "release 1.2 fitted L and Y unflagged after every take at R + 52, and passed the takes at R + 50 and R + 51"

# The bound check told to expect R + 51 for a take at R + 52 must fail
eco3-flush-take-bad: eco3-src
	$(call eco3_top_files,$(ECO3_FLUSH_DIR)/take_bad,$(ECO3_RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(ECO3_FLUSH_DIR)/take_bad,, \
	    $(call eco3_flush_runs,$(filter drop2_take52:%,$(ECO3_FLUSH_POINTS)),+take_check=51))
	grep -q "^FLUSH TAKE 1 at edge R + 52, planned R + 51" $(ECO3_FLUSH_DIR)/take_bad/drop2_take52.log
	grep -q "^FLUSH TAKE FAIL" $(ECO3_FLUSH_DIR)/take_bad/drop2_take52.log
	@echo "the take check failed a take at R + 52 that it was told to expect at R + 51, as it must"

eco3-flush-final: eco3-src $(CELL_MODELS_L) $(CELL_SEQ_L)
	$(eco3_netlists_present)
	$(call eco3_top_files,$(ECO3_FLUSH_DIR)/final,$(ECO3_GATE_FILES))
	$(call top_bench_runs,$(ECO3_FLUSH_DIR)/final,-nospecify,$(call eco3_flush_runs,$(ECO3_FLUSH_POINTS)))
	$(call eco3_takes_pass,$(ECO3_FLUSH_DIR)/final,$(call eco_point_names,$(ECO3_FLUSH_POINTS)))
	$(call eco_all_pass,$(ECO3_FLUSH_DIR)/final,$(call eco_point_names,$(ECO3_FLUSH_POINTS)))

# ============================================================================
# Release 1.2's cases on ECO 3's sources and netlists
# ============================================================================
# The targets of tools/eco2_sim.mk, run on ECO 3's copy of the sources and
# on its netlists, into ECO 3's own folder
ECO3_FROM_ECO2 := dr18 dr18-final deskew-campaign deskew-campaign-final cal-latency replaced-top \
                  bc0-missed replaced-final xcheck-top

.PHONY: $(addprefix eco3-,$(ECO3_FROM_ECO2))

$(addprefix eco3-,$(ECO3_FROM_ECO2)): eco3-%: eco3-src
	$(MAKE) --no-print-directory eco2-$* ECO2_SIM_SRC=$(ECO3_SRC) ECO2_SIM_DIR=$(ECO3_SIM_DIR) \
	    ECO2_LANE_NETLIST=$(ECO3_LANE_NETLIST) ECO2_TOP_NETLIST=$(ECO3_TOP_NETLIST)
