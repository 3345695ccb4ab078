# ============================================================================
# Makefile    Build, test and sign-off targets of Atikokan-CAT
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT        := $(abspath .)
BUILD       := build
PYTHON      ?= python3
THREADS     ?= 8
SIGNOFF     := signoff run signoff/atikokan_cat.toml -j $(THREADS)

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

.PHONY: all ci ci-parts test bench model pytest pytest-ready checks early xcheck signoff signoff-1.0.1 handoff clean

all: place

# ----------------------------------------------------------------------------
# Stage makefiles
# ----------------------------------------------------------------------------

-include tests/bench.mk
-include model/model.mk
-include flow/flow.mk
-include flow/picture.mk
-include tests/targets.mk
-include flow/eco.mk
-include flow/round.mk
-include flow/handoff.mk
-include eco/eco.mk

# The flow's own make runs one job at a time, even under 'make -j': its
# synthesis rule names two targets (netlist and SDC), so a parallel make runs
# yosys twice at once in one results folder, and one run can read the other's
# half-written memory list. Set here, not in flow/flow.mk, whose content is an
# input of every stage's hash.
ORFS += -j 1

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Tests marked signoff_stage need the routed block and the sign-off run, and
# run under the signoff target.
pytest: place
	$(PYTHON) -m pytest -q tests -m "not signoff_stage"

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# Four-state reset check of release 1.0.1's RTL (patch-xcheck for release 1.1)
xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py --work $(BUILD)/xcheck

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# The bump feed points of the sign-off IR run are committed beside the
# configuration, and must equal those that the floorplan stage derives.
checks: place
	$(PYTHON) tests/check_withdrawn.py
	openroad -python -exit tests/check_floorplan.py
	cmp $(FLOW_RESULTS)/power_sources.toml signoff/power_sources.toml

# The test command. Its parts run side by side: the two bench runs of sign-off
# (release 1.0.1's with mutants, release 1.1's) and the synthesis, floorplan and
# placement with the checks that need them. Each part's output is printed
# whole when it ends.
CI_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-parts

ci-parts: function place early checks pytest patch-bench patch-pytest

test: ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off-stage tests run under pytest, which is found or installed
# before the long build starts, as in CI.
pytest-ready:
	@$(PYTHON) -c 'import pytest' 2>/dev/null || $(PYTHON) -m pip install -q pytest || true
	@$(PYTHON) -c 'import pytest' 2>/dev/null || { \
	    echo "signoff: pytest is not installed for $(PYTHON) and could not be installed;" \
	         "run '$(PYTHON) -m pip install pytest' and try again" >&2; exit 1; }

# The whole sign-off of release 1.1 (eco/eco.mk): release 1.0.1's layout built
# as the start, the patch, its timing round, the sign-off run and the
# project's own checks on it. RECORD=--record adds the run's figures to
# runs/signoff.csv under the name atikokan_cat_eco.
RECORD ?=

signoff: patch-signoff

# Release 1.0.1: the whole sign-off of the routed block, then the project's
# own checks on it. Each part runs whatever the one before gave, and any
# failure fails the target.
signoff-1.0.1: pytest-ready round
	status=0; \
	$(SIGNOFF) $(RECORD) || status=1; \
	$(MAKE) --no-print-directory -k targets-final scan-shift xcheck || status=1; \
	SIGNOFF_STAGES_REQUIRED=1 $(PYTHON) -m pytest -q -rs tests -m signoff_stage || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The views for chip integration, from the saved databases alone: release
# 1.0.1's by default, release 1.1's with HANDOFF_STAGE=patch (flow/handoff.mk)
handoff: handoff-views

clean:
	rm -rf $(BUILD)/*
