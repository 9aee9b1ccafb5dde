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

CHECK_DIR := build/checks
comma     := ,

.PHONY: help test model model-test cases bench coverage mutants \
        ci-mutants ci-flow ci-early ci-floorplan ci-sim

help:
	@echo "make test        the checks that CI runs (see README)"
	@echo "make model       Murphi models of the alignment protocol"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make synth-lane place-lane abstract-lane synth-top place-top"

# ============================================================================
# Models and cases
# ============================================================================
model:
	bash model/murphi/run.sh

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# ============================================================================
# Sign-off groups used while working
# ============================================================================
# Each call of the sign-off command empties its output folder, so every
# level and group gets a folder of its own.
# $(1) level, $(2) checks, $(3) folder name
signoff_only = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(CHECK_DIR)/$(3)

bench:
	$(call signoff_only,ctt_lane,lock$(comma)design$(comma)bench,ctt_lane-bench)
	$(call signoff_only,ctt_top,lock$(comma)design$(comma)bench,ctt_top-bench)

coverage:
	$(call signoff_only,ctt_lane,coverage,ctt_lane-coverage)
	$(call signoff_only,ctt_top,coverage,ctt_top-coverage)

mutants:
	$(call signoff_only,ctt_lane,mutants,ctt_lane-mutants)
	$(call signoff_only,ctt_top,mutants,ctt_top-mutants)


# ============================================================================
# CI
# ============================================================================
# The README's test command. Every step fails on its own error: a check that
# can't run is a failure.
test: model-test bench coverage ci-mutants ci-flow ci-early ci-floorplan ci-sim
	@echo "CI: all checks passed"

ci-mutants: mutants

ci-flow: place-lane equiv-lane equiv-lane-bad place-top

ci-early: place-lane place-top
	$(SIGNOFF) run signoff/ctt_lane.toml --early build/ctt_lane/3_place.def --out $(CHECK_DIR)/ctt_lane-early
	$(SIGNOFF) run signoff/ctt_top.toml --early build/ctt_top/3_place.def --out $(CHECK_DIR)/ctt_top-early

ci-floorplan: check-floorplan-lane check-floorplan-top check-floorplan-bad

ci-sim: scan-lane scan-lane-bad xcheck-top xcheck-top-bad
