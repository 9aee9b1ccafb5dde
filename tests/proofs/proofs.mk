# ----------------------------------------------------------------------------
# proofs.mk : mutant proofs, catching runs and their controls
# ----------------------------------------------------------------------------
# Run from the project root: make -f tests/proofs/proofs.mk proofs
SHELL      := /bin/bash
PYTHON     ?= python3
SBY        ?= sby
PROOF_SRC  := tests/proofs
PROOF_DIR  ?= build/proofs

CALFEED_RTL := rtl/ctt_pkg.sv rtl/ctt_sync.sv rtl/top_apb_core.sv rtl/top_calfeed.sv rtl/top_compare.sv
RX_RTL      := rtl/ctt_pkg.sv rtl/lane_rx.sv
EBUF_RTL    := rtl/ctt_pkg.sv rtl/ctt_sync.sv rtl/ctt_clock_gate.sv rtl/lane_rx.sv rtl/lane_ebuf.sv
HISTORY_RTL := rtl/ctt_pkg.sv rtl/ctt_clock_gate.sv rtl/lane_unpack.sv rtl/lane_history.sv
FIT_RTL     := rtl/ctt_pkg.sv rtl/nr_recip.sv rtl/lane_fit.sv

.PHONY: proofs proof-calfeed-lane proof-calfeed-lane-bad proof-rx-hunt-position \
        proof-rx-hunt-position-scan proof-ebuf-unwritten proof-ebuf-unwritten-scan \
        proof-unpack-phase-reset proof-unpack-phase-reset-bad proof-fit-window \
        proof-fit-window-valid proof-fit-window-ignored catch-rx-hunt-position

proofs: proof-calfeed-lane proof-calfeed-lane-bad proof-rx-hunt-position \
        proof-rx-hunt-position-scan proof-ebuf-unwritten proof-ebuf-unwritten-scan \
        proof-unpack-phase-reset proof-unpack-phase-reset-bad proof-fit-window \
        proof-fit-window-valid proof-fit-window-ignored catch-rx-hunt-position

# ============================================================================
# One proof
# ============================================================================
# $(1) folder, $(2) mutant and options, $(3) RTL files, $(4) job, $(5) files
# beside the job, $(6) task or empty, $(7) PASS or FAIL as the required result
define run_proof
	rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)
	$(PYTHON) $(PROOF_SRC)/mutants.py $(2) $(PROOF_DIR)/$(1) $(3)
	cp $(PROOF_SRC)/$(4) $(addprefix $(PROOF_SRC)/,$(5)) $(PROOF_DIR)/$(1)/
	cd $(PROOF_DIR)/$(1) && $(SBY) -f $(4) $(6) > sby.log 2>&1; \
	    grep -E "summary: (engine_0|Elapsed clock)|DONE" sby.log; \
	    if grep -q "DONE ($(7)" sby.log; then echo "$(1): $(7) as required"; \
	    else echo "$(1): $(7) required"; false; fi
endef

# ============================================================================
# Top mutant 90, calibration feed
# ============================================================================
proof-calfeed-lane:
	$(call run_proof,calfeed_lane,calfeed_lane,$(CALFEED_RTL),calfeed_lane.sby,calfeed_window.sv,,PASS)

proof-calfeed-lane-bad:
	$(call run_proof,calfeed_lane_bad,calfeed_lane_zero,$(CALFEED_RTL),calfeed_lane.sby,calfeed_window.sv,,FAIL)

# ============================================================================
# Top mutant 101, receiver position on the way to HUNT
# ============================================================================
# The receiver's outputs as the buffer takes them, then the buffer, which
# with scan_en low takes data only with write_enable
proof-rx-hunt-position:
	$(call run_proof,rx_hunt_position,--rename rx_hunt_position,$(RX_RTL),rx_hunt_position.sby,rx_pair.sv,func,PASS)

proof-rx-hunt-position-scan:
	$(call run_proof,rx_hunt_position_scan,--rename rx_hunt_position,$(RX_RTL),rx_hunt_position.sby,rx_pair.sv,scan,FAIL)

proof-ebuf-unwritten:
	$(call run_proof,ebuf_unwritten,rx_hunt_position,$(EBUF_RTL),ebuf_pair.sby,cells.v ebuf_pair.sv,func,PASS)

proof-ebuf-unwritten-scan:
	$(call run_proof,ebuf_unwritten_scan,rx_hunt_position,$(EBUF_RTL),ebuf_pair.sby,cells.v ebuf_pair.sv,scan,FAIL)

# ============================================================================
# Top mutant 109, unpack phase reset
# ============================================================================
proof-unpack-phase-reset:
	$(call run_proof,unpack_phase_reset,unpack_phase_reset,$(HISTORY_RTL),unpack_phase_reset.sby,cells.v history_window.sv,,PASS)

proof-unpack-phase-reset-bad:
	$(call run_proof,unpack_phase_reset_bad,unpack_phase_started,$(HISTORY_RTL),unpack_phase_reset.sby,cells.v history_window.sv,,FAIL)

# ============================================================================
# Top mutant 109, fit results of an invalid window
# ============================================================================
# One copy of the fit, with the window unknown while invalid. The controls
# leave one bit unknown in a valid window, and remove the result clear of
# an invalid window.
proof-fit-window:
	$(call run_proof,fit_window,original,$(FIT_RTL),fit_window.sby,fit_window.sv,invalid,PASS)

proof-fit-window-valid:
	$(call run_proof,fit_window_valid,original,$(FIT_RTL),fit_window.sby,fit_window.sv,valid,FAIL)

proof-fit-window-ignored:
	$(call run_proof,fit_window_ignored,fit_window_ignored,$(FIT_RTL),fit_window.sby,fit_window.sv,invalid,FAIL)

# ============================================================================
# Top mutant 101, caught by the top run scan_hunt
# ============================================================================
# The run must pass on the RTL and fail on a copy with the mutated receiver,
# at its ERRORS read. The simulator and its macros come from the project's
# own includes.
include tools/flow.mk
include tools/sim.mk

HUNT_DIR     = $(abspath $(PROOF_DIR))/scan_hunt
HUNT_RUN    := "scan_hunt +test=scan_hunt"
HUNT_REPORT := BENCH FAIL scan_hunt: ERRORS after the crossing of the loaded word 0

catch-rx-hunt-position:
	rm -rf $(HUNT_DIR) && mkdir -p $(HUNT_DIR)
	$(PYTHON) $(PROOF_SRC)/mutants.py rx_hunt_position $(HUNT_DIR) rtl/lane_rx.sv
	$(call top_bench_files,$(HUNT_DIR)/original,$(RTL_FILES) $(CELL_SEQ_KIT))
	$(call top_bench_runs,$(HUNT_DIR)/original,,$(HUNT_RUN))
	$(call top_bench_files,$(HUNT_DIR)/mutant,$(subst $(PROJECT_DIR)/rtl/lane_rx.sv,$(HUNT_DIR)/gate/lane_rx.sv,$(RTL_FILES)) $(CELL_SEQ_KIT))
	grep -q "$(HUNT_DIR)/gate/lane_rx.sv" $(HUNT_DIR)/mutant/files.f
	$(call top_bench_runs,$(HUNT_DIR)/mutant,,$(HUNT_RUN))
	grep -q "^BENCH PASS" $(HUNT_DIR)/original/scan_hunt.log && grep -q "^EXIT 0" $(HUNT_DIR)/original/scan_hunt.log
	grep -q "^$(HUNT_REPORT)" $(HUNT_DIR)/mutant/scan_hunt.log
	@echo "scan_hunt passed the RTL and failed mutant 101 as required"
