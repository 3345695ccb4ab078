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

.PHONY: all ci test bench model pytest checks early signoff handoff clean

all: place

# ----------------------------------------------------------------------------
# Stage makefiles
# ----------------------------------------------------------------------------

-include tests/bench.mk
-include model/model.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

pytest: place
	$(PYTHON) -m pytest -q tests

function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

checks: place
	$(PYTHON) tests/check_withdrawn.py
	openroad -python -exit tests/check_floorplan.py

ci: function place early checks pytest

test: ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	$(SIGNOFF)

clean:
	rm -rf $(BUILD)/*
