# ----------------------------------------------------------------------------
# equiv.mk : equivalence of the placed lane with its RTL
# ----------------------------------------------------------------------------
# Included after flow.mk, whose BUILD_DIR, PLATFORM_DIR and LANE_RESULTS it
# uses.
EQUIV_CHECK   := eqcheck
EQUIV_THREADS := 4
EQUIV_JOB     := $(PROJECT_DIR)/tools/equiv_job.yaml.in
LANE_EQUIV    := $(BUILD_DIR)/ctt_lane/equiv/lane
LANE_BAD      := $(BUILD_DIR)/ctt_lane/equiv/bad

EQUIV_RTL := $(addprefix $(PROJECT_DIR)/, $(shell python3 -c \
             "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
             $(PROJECT_DIR)/designs/ctt_lane.json))

# Slow corner libraries of both Vt flavours that the netlist holds
EQUIV_LIBS := $(foreach vt, RVT LVT, $(foreach group, SEQ INVBUF SIMPLE AO OA, \
              $(firstword $(sort $(wildcard \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

equiv_space := $() $()
EQUIV_LIST  := $(subst $(equiv_space),$(strip ,) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv-lane equiv-lane-bad

# ============================================================================
# Inputs
# ============================================================================
# The placed netlist is the one after the scan swap and stitching. Its copy
# loses the scan_out port, which the RTL ties low and the chains now drive,
# and the tap cells, which have no pins and no Liberty view. A reference
# finding beyond names and warnings (x, undriven, case pragmas) stops the
# run, because it calls for golden_x: dont_care and a review.
# $(1) folder, $(2) wall budget in seconds
define equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top ctt_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQUIV_RTL) > $(1)/ref.log 2>&1 \
	    || (tail -20 $(1)/ref.log; false)
	! grep -Ev "^(wire|memory|module|file|warning) " $(1)/in/ref.findings
	sed -z -E -e 's/,\s*scan_out\s*\)\s*;/);/' -e 's/output \[3:0\] scan_out;/wire [3:0] scan_out;/' \
	    -e 's/\n *TAPCELL_ASAP7_75t_R [^ ]+ \(\);//g' $(BUILD_DIR)/ctt_lane/3_place.v > $(1)/in/net.v
	grep -q "^ *wire \[3:0\] scan_out;" $(1)/in/net.v
	! grep -Eq "output .*scan_out|TAPCELL" $(1)/in/net.v
	cp -r $(BUILD_DIR)/ctt_lane/synth/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(2)|" \
	    $(EQUIV_JOB) > $(1)/job.yaml
endef

# ============================================================================
# Check
# ============================================================================
# The job lists core_clk and rx_clk and turns control_rule off, because the
# lane's two unrelated clocks cross, which that guard refuses. The check
# also refuses a path through a symbolic link, and build/ is one.
equiv-lane: $(LANE_RESULTS)/3_place.odb $(EQUIV_JOB)
	$(call equiv_inputs,$(LANE_EQUIV),600)
	cd $$(realpath $(LANE_EQUIV)) && $(EQUIV_CHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep "Verdict" eqcheck.out; exit $$status

# ============================================================================
# Check seen to fail
# ============================================================================
# A copy whose output buffer of fit_energy[0] is turned into an inverter
# must end as not equivalent (exit 1). An internal fault can end as no
# answer (exit 2) after the whole budget, which fails equiv-lane but says
# less, so this target asks for exit 1 and the port.
equiv-lane-bad: $(LANE_RESULTS)/3_place.odb $(EQUIV_JOB)
	$(call equiv_inputs,$(LANE_BAD),120)
	sed -z -E 's/\n *[A-Za-z0-9]+_ASAP7_75t_([RL]) ([^ ]+ \(\.A\([^()]*\),\n *\.Y\(fit_energy\[0\]\)\);)/\n INVx1_ASAP7_75t_\1 \2/' \
	    $(LANE_BAD)/in/net.v > $(LANE_BAD)/in/net_bad.v
	mv $(LANE_BAD)/in/net_bad.v $(LANE_BAD)/in/net.v
	grep -B1 "\.Y(fit_energy\[0\]));" $(LANE_BAD)/in/net.v | grep -q "^ *INVx1_ASAP7_75t_"
	cd $$(realpath $(LANE_BAD)) && $(EQUIV_CHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep "Verdict" eqcheck.out; \
	    if [ $$status -eq 1 ] && grep -q "Found difference for PO: fit_energy\[0\]" eqcheck.out; \
	    then echo "equivalence check failed the bad netlist as it must"; \
	    else echo "equivalence check did not fail the bad netlist at fit_energy[0] (exit $$status)"; false; fi
