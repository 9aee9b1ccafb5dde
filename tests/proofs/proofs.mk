# ----------------------------------------------------------------------------
# proofs.mk : mutant equivalence proofs and their controls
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

.PHONY: proofs proof-calfeed-lane proof-calfeed-lane-bad proof-rx-hunt-position \
        proof-rx-hunt-position-scan proof-ebuf-unwritten proof-ebuf-unwritten-scan \
        proof-unpack-phase-reset proof-unpack-phase-reset-bad

proofs: proof-calfeed-lane proof-calfeed-lane-bad proof-rx-hunt-position \
        proof-rx-hunt-position-scan proof-ebuf-unwritten proof-ebuf-unwritten-scan \
        proof-unpack-phase-reset proof-unpack-phase-reset-bad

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
# Top mutant 102, receiver position on the way to HUNT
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
# Top mutant 110, unpack phase reset
# ============================================================================
proof-unpack-phase-reset:
	$(call run_proof,unpack_phase_reset,unpack_phase_reset,$(HISTORY_RTL),unpack_phase_reset.sby,cells.v history_window.sv,,PASS)

proof-unpack-phase-reset-bad:
	$(call run_proof,unpack_phase_reset_bad,unpack_phase_started,$(HISTORY_RTL),unpack_phase_reset.sby,cells.v history_window.sv,,FAIL)
