# ----------------------------------------------------------------------------
# timing.mk : clock targets, flat timing and cell mix
# ----------------------------------------------------------------------------
TIMING_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TIMING_BUILD    ?= $(TIMING_ROOT)/build
TIMING_OUT      ?= $(TIMING_BUILD)/timing
TIMING_PLATFORM ?= /opt/orfs/flow/platforms/asap7
TIMING_THREADS  ?= 4
TIMING_STA      ?= sta
TIMING_PYTHON   ?= python3
TIMING_CORNERS  := SS FF
TIMING_MODES    := func shift
TIMING_LANES    := 0 1 2 3 4 5 6 7

.PHONY: timing-lane timing-top timing-bad hold-cells-lane hold-cells-top hold-cells-bad \
        clock-targets-lane clock-targets-top clock-targets-bad \
        flat-timing-lane flat-timing-top flat-timing-bad \
        cell-mix-lane cell-mix-top cell-mix-bad

# ============================================================================
# Libraries
# ============================================================================
# The kit's clock gates carry a condition on their clock arc that the timer
# reads as a blocked edge once scan_en is held, which leaves every register
# behind a gate untimed in shift mode. Run-time copies drop the condition.
TIMING_NLDM := $(TIMING_PLATFORM)/lib/NLDM
TIMING_VTS  := RVT LVT SLVT
TIMING_SRAMS := fakeram7_64x256 fakeregfile_64x64 fakeram_256x128

$(TIMING_OUT)/liberty/%.lib: $(TIMING_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part && mv $@.part $@

# $(1) corner
timing_libs = $(foreach vt,$(TIMING_VTS), \
                $(TIMING_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(TIMING_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(TIMING_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(TIMING_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(TIMING_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
timing_macro_libs = $(foreach sram,$(TIMING_SRAMS),$(TIMING_NLDM)/$(sram).lib)

# ============================================================================
# Inputs of each level
# ============================================================================
# Parasitics are those that the sign-off run extracted from the routed layout.
# TIMING_BUILD points every input at a copy of the build folder.
TIMING_LANE_NETLIST ?= $(TIMING_BUILD)/ctt_lane/final/ctt_lane.v
TIMING_TOP_NETLIST  ?= $(TIMING_BUILD)/ctt_top/final/ctt_top.v
TIMING_SIGNOFF      ?= $(TIMING_BUILD)/signoff
# $(1) level, $(2) corner
timing_spef = $(TIMING_SIGNOFF)/$(1)/parasitics/$(2).spef

# The link capture registers hang on an early branch of the rx tree by
# design. Their skew is judged with the rest and also shown apart.
TIMING_OFFSET_REGISTERS ?= *rx_data_q* *rx_valid_q*

# The lanes' own exceptions under each instance, for the top read flat
TOP_FLAT_SDC := constraints/ctt_top.flat.sdc

# $(1) corner
lane_session = TIMING_CORNER=$(1) TIMING_TOP=ctt_lane \
               TIMING_LIBS="$(call timing_libs,$(1))" \
               TIMING_NETLISTS="$(TIMING_LANE_NETLIST)" \
               TIMING_SPEF="$(call timing_spef,ctt_lane,$(1))"
top_session  = TIMING_CORNER=$(1) TIMING_TOP=ctt_top \
               TIMING_LIBS="$(call timing_libs,$(1)) $(timing_macro_libs)" \
               TIMING_NETLISTS="$(TIMING_TOP_NETLIST) $(TIMING_LANE_NETLIST)" \
               TIMING_SPEF="$(call timing_spef,ctt_top,$(1)) \
                   $(foreach lane,$(TIMING_LANES),u_lane$(lane)=$(call timing_spef,ctt_lane,$(1)))"

# One session, its log and its exit status. $(1) session, $(2) constraints,
# $(3) script, $(4) log
timing_run = (mkdir -p $(dir $(strip $(4))) && cd $(TIMING_ROOT) && \
             env $(1) TIMING_SDC="$(2)" TIMING_REPORTS=$(basename $(strip $(4))) \
             TIMING_OFFSET_REGISTERS="$(TIMING_OFFSET_REGISTERS)" $(TIMING_STA) -no_splash -threads $(TIMING_THREADS) \
             -exit scripts/$(strip $(3)) 2>&1 | grep -v "STA-1212" > $(strip $(4)); status=$${PIPESTATUS[0]}; \
             grep -E "^(PASS|FAIL|Input|Session|Run time|[0-9]+ checks)|not judged|^Note" $(strip $(4)); exit $$status)

TIMING_LIBRARY_COPIES := $(foreach corner,$(TIMING_CORNERS),$(foreach vt,$(TIMING_VTS), \
                           $(TIMING_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# ============================================================================
# Clock targets
# ============================================================================
# Every corner runs, and any failure fails the target.
clock-targets-lane: $(TIMING_LIBRARY_COPIES)
	status=0; $(foreach corner,$(TIMING_CORNERS),$(call timing_run,$(call lane_session,$(corner)), \
	    constraints/ctt_lane.func.sdc,clock_targets.tcl, \
	    $(TIMING_OUT)/clock_targets/ctt_lane_$(corner).log) || status=1;) exit $$status

clock-targets-top: $(TIMING_LIBRARY_COPIES)
	status=0; $(foreach corner,$(TIMING_CORNERS),$(call timing_run,$(call top_session,$(corner)), \
	    constraints/ctt_top.func.sdc $(TOP_FLAT_SDC),clock_targets.tcl, \
	    $(TIMING_OUT)/clock_targets/ctt_top_$(corner).log) || status=1;) exit $$status

# The lane at SS with the skew limits a tenth of the specification's, so
# that the run must fail.
clock-targets-bad: $(TIMING_LIBRARY_COPIES)
	! $(call timing_run,$(call lane_session,SS) CORE_SKEW_PS=10 RX_SKEW_PS=8 GRAY_SPREAD_PS=1, \
	    constraints/ctt_lane.func.sdc,clock_targets.tcl,$(TIMING_OUT)/bad/clock_targets.log)
	grep -q "^FAIL core_clk skew" $(TIMING_OUT)/bad/clock_targets.log

# ============================================================================
# Flat timing
# ============================================================================
# TOP_EXTRA_SDC names further constraint files for the flat top, read after
# the mode's own and the lanes' exceptions.
flat-timing-lane: $(TIMING_LIBRARY_COPIES)
	status=0; $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES), \
	    $(call timing_run,$(call lane_session,$(corner)),constraints/ctt_lane.$(mode).sdc, \
	    flat_timing.tcl,$(TIMING_OUT)/flat/ctt_lane_$(mode)_$(corner).log) || status=1;)) exit $$status

flat-timing-top: $(TIMING_LIBRARY_COPIES)
	status=0; $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES), \
	    $(call timing_run,$(call top_session,$(corner)),constraints/ctt_top.$(mode).sdc $(TOP_FLAT_SDC) $(TOP_EXTRA_SDC), \
	    flat_timing.tcl,$(TIMING_OUT)/flat/ctt_top_$(mode)_$(corner).log) || status=1;)) exit $$status

# The lane in shift mode at FF with a hold uncertainty of 50 ps in place of
# 8, so that the run must fail on hold.
flat-timing-bad: $(TIMING_LIBRARY_COPIES)
	! $(call timing_run,$(call lane_session,FF) TIMING_HOLD_UNCERTAINTY_PS=50,constraints/ctt_lane.shift.sdc, \
	    flat_timing.tcl,$(TIMING_OUT)/bad/flat_timing.log)
	grep -q "^FAIL hold" $(TIMING_OUT)/bad/flat_timing.log

# ============================================================================
# Cell mix
# ============================================================================
TIMING_LEFS := $(TIMING_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(TIMING_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach sram,$(TIMING_SRAMS),$(TIMING_PLATFORM)/lef/$(sram).lef) \
               $(TIMING_BUILD)/ctt_lane/views/ctt_lane.lef
LANE_DEF := $(TIMING_BUILD)/ctt_lane/final/ctt_lane.def
TOP_DEF  := $(TIMING_BUILD)/ctt_top/final/ctt_top.def

# $(1) arguments, $(2) log
cell_mix_run = (mkdir -p $(dir $(2)) && cd $(TIMING_ROOT) && \
               $(TIMING_PYTHON) scripts/cell_mix.py --lef $(TIMING_LEFS) $(1) > $(2); \
               status=$$?; cat $(2); exit $$status)

cell-mix-lane:
	$(call cell_mix_run,--def $(LANE_DEF) --utilization,$(TIMING_OUT)/cell_mix/ctt_lane.log)

cell-mix-top:
	$(call cell_mix_run,--def $(TOP_DEF) --block ctt_lane=$(LANE_DEF),$(TIMING_OUT)/cell_mix/ctt_top.log)

# A copy of the lane's layout with every regular-Vt cell swapped for its
# SLVT twin must fail the SLVT share.
$(TIMING_OUT)/bad/ctt_lane_slvt.def: $(LANE_DEF)
	mkdir -p $(@D)
	sed -E 's/ ([A-Za-z0-9]+_ASAP7_75t)_R / \1_SL /' $< > $@.part && mv $@.part $@

cell-mix-bad: $(TIMING_OUT)/bad/ctt_lane_slvt.def
	! $(call cell_mix_run,--def $< --utilization,$(TIMING_OUT)/bad/cell_mix.log)
	grep -q "^FAIL SLVT share" $(TIMING_OUT)/bad/cell_mix.log

# ============================================================================
# Groups
# ============================================================================
# ============================================================================
# Hold cells
# ============================================================================
# Each level's hold cells sorted by the paths they pad, with their delays at
# FF. The top's hold cells are its own, so the top is read with the lanes as
# timing views. HOLD_RUN names the run that built the layouts: RUN, or
# 'unnamed' as in the hand-off manifests when no run name is given.
HOLD_RUN       ?= $(or $(RUN),unnamed)
HOLD_OUT       ?= $(TIMING_OUT)/hold
HOLD_LANE_VIEW ?= $(TIMING_BUILD)/ctt_lane/views/ctt_lane_FF.lib
hold_tag        = $(shell echo '$(HOLD_RUN)' | tr A-Z a-z)

hold_lane_libs := $(call timing_libs,FF)
hold_top_libs  := $(call timing_libs,FF) $(timing_macro_libs) $(HOLD_LANE_VIEW)
hold_top_session = TIMING_CORNER=FF TIMING_TOP=ctt_top TIMING_LIBS="$(hold_top_libs)" \
                   TIMING_NETLISTS="$(TIMING_TOP_NETLIST)" TIMING_SPEF="$(call timing_spef,ctt_top,FF)"

# $(1) level, $(2) netlist, $(3) DEF, $(4) libraries
hold_cells_run = (cd $(TIMING_ROOT) && $(TIMING_PYTHON) scripts/hold_cells.py --level $(1) --netlist $(2) \
                  --def $(3) --liberty $(4) --delays $(HOLD_OUT)/$(1)_FF.delays --run $(HOLD_RUN) \
                  --out $(HOLD_OUT)/$(1)_$(hold_tag).rst > $(HOLD_OUT)/$(1)_$(hold_tag).log; \
                  status=$$?; grep -E "^(PASS|FAIL)" $(HOLD_OUT)/$(1)_$(hold_tag).log; exit $$status)

.PHONY: hold-cells-lane hold-cells-top hold-cells-bad

hold-cells-lane: $(TIMING_LIBRARY_COPIES)
	@test -n "$(HOLD_RUN)" || { echo "HOLD_RUN must name the run that built the layouts"; exit 1; }
	$(call timing_run,$(call lane_session,FF) HOLD_DELAYS=$(HOLD_OUT)/ctt_lane_FF.delays, \
	    constraints/ctt_lane.func.sdc,hold_cells.tcl,$(HOLD_OUT)/ctt_lane_FF.log)
	$(call hold_cells_run,ctt_lane,$(TIMING_LANE_NETLIST),$(LANE_DEF),$(hold_lane_libs))

hold-cells-top: $(TIMING_LIBRARY_COPIES)
	@test -n "$(HOLD_RUN)" || { echo "HOLD_RUN must name the run that built the layouts"; exit 1; }
	$(call timing_run,$(hold_top_session) HOLD_DELAYS=$(HOLD_OUT)/ctt_top_FF.delays, \
	    constraints/ctt_top.func.sdc,hold_cells.tcl,$(HOLD_OUT)/ctt_top_FF.log)
	$(call hold_cells_run,ctt_top,$(TIMING_TOP_NETLIST),$(TOP_DEF),$(hold_top_libs))

# The lane's netlist cut short must fail.
hold-cells-bad: $(TIMING_LIBRARY_COPIES)
	mkdir -p $(TIMING_OUT)/bad
	head -c 2000000 $(TIMING_LANE_NETLIST) > $(TIMING_OUT)/bad/ctt_lane_cut.v
	! (cd $(TIMING_ROOT) && $(TIMING_PYTHON) scripts/hold_cells.py --level ctt_lane \
	    --netlist $(TIMING_OUT)/bad/ctt_lane_cut.v --def $(LANE_DEF) --liberty $(hold_lane_libs) \
	    --run bad --out $(TIMING_OUT)/bad/hold_cells.rst > $(TIMING_OUT)/bad/hold_cells.log)
	grep "^FAIL hold cells" $(TIMING_OUT)/bad/hold_cells.log

timing-lane: clock-targets-lane flat-timing-lane cell-mix-lane
timing-top: clock-targets-top flat-timing-top cell-mix-top
timing-bad: clock-targets-bad flat-timing-bad cell-mix-bad hold-cells-bad
