# ============================================================================
# eco.mk    Release 1.1: the error log patched into release 1.0.1
# ============================================================================

PATCH_DIR     := $(BUILD)/patch
PATCH_SOURCES := $(PATCH_DIR)/src
PATCH_SIGNOFF := signoff run signoff/atikokan_cat_eco.toml -j $(THREADS)
PATCH_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: patch-sources patch-function patch-bench patch-mutant-seeds

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.0's RTL, bench, model and tests stay as they are. The change is a
# patch applied to a copy, so that both releases build from one checkout.
# The copy is replaced only when its content changes, so that runs reading it
# are not disturbed.
patch-sources:
	rm -rf $(PATCH_SOURCES).new
	mkdir -p $(PATCH_SOURCES).new
	cp -r rtl tb model tests $(PATCH_SOURCES).new/
	for patch in eco/rtl.patch $(wildcard eco/bench.patch); do \
	    patch --quiet --batch --no-backup-if-mismatch -p1 -d $(PATCH_SOURCES).new < $$patch; \
	done
	if diff -rq $(PATCH_SOURCES).new $(PATCH_SOURCES) >/dev/null 2>&1; then \
	    rm -rf $(PATCH_SOURCES).new; \
	else \
	    rm -rf $(PATCH_SOURCES) && mv $(PATCH_SOURCES).new $(PATCH_SOURCES); \
	fi

patch-function: patch-sources
	$(PATCH_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/patch-function

# Other draws of mutants, for the new logic of the error log
PATCH_MUTANT_SEEDS ?= 2 3

patch-mutant-seeds: patch-sources
	status=0; \
	for seed in $(PATCH_MUTANT_SEEDS); do \
	    $(PATCH_SIGNOFF) --only lock,design,mutants --seed $$seed --out $(BUILD)/signoff/patch-mutants-$$seed || status=1; \
	done; \
	exit $$status

# The part of the function checks that CI runs; mutants run in patch-function
patch-bench: patch-sources
	$(PATCH_SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/patch-bench

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------

# The same script and settings as release 1.0, in a work folder of its own.
# Its netlist is sign-off's files.synth.
PATCH_FLOW    := $(PATCH_DIR)/flow
PATCH_NETLIST := $(PATCH_FLOW)/synth.v

.PHONY: patch-synth

patch-synth: patch-sources
	$(MAKE) --no-print-directory synth FLOW_WORK=$(abspath $(PATCH_FLOW)) RTL_FILES="$(PATCH_FILES)"

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Release 1.0.1's signed-off layout, the second timing round's, as this
# checkout's flow builds it. START_FLOW may name the flow folder of another
# build of the same sources (a fresh clone of the release commit, say). The
# start's copies keep the names eco.odb, eco.gds and eco.v, which the patch
# scripts and the frozen table read.
START_FLOW  ?= $(FLOW_WORK)
PATCH_START := $(PATCH_DIR)/start

.PHONY: patch-start patch-cells

patch-start: $(if $(filter $(FLOW_WORK),$(START_FLOW)),round)
	rm -rf $(PATCH_START)
	mkdir -p $(PATCH_START)
	cp $(START_FLOW)/round.odb $(PATCH_START)/eco.odb
	cp $(START_FLOW)/round.gds $(PATCH_START)/eco.gds
	cp $(START_FLOW)/round.v $(PATCH_START)/eco.v
	cp $(START_FLOW)/synth.v $(START_FLOW)/scan_chains_cts.json $(START_FLOW)/results/asap7/atikokan_cat/base/6_final.sdc \
	   $(PATCH_START)/
	cd $(PATCH_START) && sha256sum eco.odb eco.gds synth.v scan_chains_cts.json 6_final.sdc > SHA256SUMS

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

PATCHED_ODB := $(PATCH_DIR)/patched.odb

# Deferred, so that the inputs are hashed once the stages before have run
PATCH_CELLS_INPUTS = eco/patch_cells.py eco/cones.py eco/restructured.txt $(PATCH_FLOW)/stamps/synth $(PATCH_START)/SHA256SUMS
PATCH_CELLS_HASH   = $(call content_hash,$(PATCH_CELLS_INPUTS),$(KIT_FINGERPRINT))

patch-cells: patch-synth patch-start
	$(call run_stage,patch-cells,$(PATCH_CELLS_HASH),\
	    mkdir -p $(PATCH_DIR)/cells && \
	    PATCH_KIT=$(KIT_DIR) \
	    PATCH_START_ODB=$(PATCH_START)/eco.odb \
	    PATCH_OLD_NETLIST=$(PATCH_START)/synth.v \
	    PATCH_NEW_NETLIST=$(PATCH_NETLIST) \
	    PATCH_OLD_CHAINS=$(PATCH_START)/scan_chains_cts.json \
	    PATCH_OUT_ODB=$(PATCHED_ODB) \
	    PATCH_OUT_CHAINS=$(PATCH_DIR)/scan_chains.json \
	    PATCH_OUT_REPORT=$(PATCH_DIR)/cells/patch.rpt \
	    PATCH_RESTRUCTURED=eco/restructured.txt \
	        openroad -python -exit -threads $(THREADS) eco/patch_cells.py > $(PATCH_DIR)/cells/patch.log 2>&1 \
	        || { tail -n 20 $(PATCH_DIR)/cells/patch.log; false; },\
	    grep -v '^    ' $(PATCH_DIR)/cells/patch.rpt)

# ----------------------------------------------------------------------------
# Repair of the patch before routing
# ----------------------------------------------------------------------------

PATCH_ORFS   = $(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_VARIANT=patch
REPAIRED_ODB := $(PATCH_DIR)/repaired.odb

# Sign-off's parasitics of the start layout, for the nets that the patch
# leaves alone. Release 1.0.1's configuration reads $(FLOW_WORK)/round.odb,
# so the start must be that database.
START_PARASITICS := $(BUILD)/signoff/start-input/parasitics

.PHONY: patch-start-parasitics patch-repair

patch-start-parasitics: patch-start
	cmp -s $(PATCH_START)/eco.odb $(FLOW_WORK)/round.odb || \
	    { echo "patch-start-parasitics: the start is not $(FLOW_WORK)/round.odb" >&2; false; }
	$(call run_stage,patch-start-parasitics,$(call content_hash,$(PATCH_START)/SHA256SUMS,$(KIT_FINGERPRINT)),\
	    signoff run signoff/atikokan_cat.toml -j $(THREADS) --only parasitics --out $(BUILD)/signoff/start-input,\
	    test -s $(START_PARASITICS)/SS.spef)

PATCH_REPAIR_SETUP_MARGIN ?= 8
PATCH_REPAIR_HASH = $(call content_hash,eco/repair.tcl eco/session.tcl eco/procedures.tcl \
    flow/eco/checks.tcl flow/hooks/eco_clock_balance.tcl flow/hooks/wire_rc.tcl constraints/func.sdc \
    flow/eco/modes.sdc,$(PATCH_CELLS_HASH) $(PATCH_REPAIR_SETUP_MARGIN))

patch-repair: patch-cells patch-start-parasitics
	$(call run_stage,patch-repair,$(PATCH_REPAIR_HASH),\
	    $(PATCH_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/eco/repair.tcl RUN_LOG_NAME_STEM=7_0_patch_repair \
	        REPAIR_INPUT_ODB=$(abspath $(PATCHED_ODB)) REPAIR_OUTPUT_ODB=$(abspath $(REPAIRED_ODB)) \
	        REPAIR_START_ODB=$(abspath $(PATCH_START)/eco.odb) REPAIR_BASELINE_ODB=$(abspath $(PATCH_START)/eco.odb) \
	        REPAIR_PARASITICS=$(abspath $(START_PARASITICS))/SS.spef \
	        REPAIR_SETUP_MARGIN=$(PATCH_REPAIR_SETUP_MARGIN) \
	        REPAIR_CLOCK_TCL=$(FLOW_DIRECTORY)/hooks/eco_clock_balance.tcl run,\
	    mkdir -p $(PATCH_DIR)/repair && \
	    cp $(FLOW_WORK)/reports/asap7/atikokan_cat/patch/patch_repair.rpt $(PATCH_DIR)/repair/ && \
	    grep -v '^    ' $(PATCH_DIR)/repair/patch_repair.rpt)

# ----------------------------------------------------------------------------
# Routing of the patch
# ----------------------------------------------------------------------------

ROUTED_PATCH := $(PATCH_DIR)/routed.odb

.PHONY: patch-route

PATCH_ROUTE_HASH = $(call content_hash,eco/route.tcl flow/eco/checks.tcl,$(PATCH_REPAIR_HASH))

patch-route: patch-repair
	$(call run_stage,patch-route,$(PATCH_ROUTE_HASH),\
	    mkdir -p $(PATCH_DIR)/route && \
	    $(PATCH_ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/eco/route.tcl RUN_LOG_NAME_STEM=7_0_patch_route \
	        PATCH_ROUTE_ODB=$(abspath $(REPAIRED_ODB)) PATCH_ROUTE_OUT=$(abspath $(ROUTED_PATCH)) \
	        PATCH_CHECKS_TCL=$(FLOW_DIRECTORY)/eco/checks.tcl run,\
	    cp $(FLOW_WORK)/reports/asap7/atikokan_cat/patch/patch_route.rpt $(PATCH_DIR)/route/ && \
	    cat $(PATCH_DIR)/route/patch_route.rpt)

# ----------------------------------------------------------------------------
# Timing round on sign-off's parasitics
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/eco/timing.mk

PATCH_PARASITICS := $(BUILD)/signoff/patch-input/parasitics
PATCH_ROUND1     := $(PATCH_DIR)/round1
PATCH_PARASITICS_ROUND1 := $(BUILD)/signoff/patch-round1/parasitics
PATCH_ROUND2     := $(PATCH_DIR)/round2
PATCH_PARASITICS_ROUND2 := $(BUILD)/signoff/patch-round2/parasitics
PATCH_FINAL      := $(PATCH_DIR)/final

.PHONY: patch-parasitics patch-round1 patch-parasitics-round1 patch-round2 patch-parasitics-round2 \
        patch-timing patch-timing-hash timing-hash

patch-parasitics: patch-route
	$(call run_stage,patch-parasitics,$(PATCH_ROUTE_HASH),\
	    $(PATCH_SIGNOFF) -D layout=routed --only parasitics --out $(BUILD)/signoff/patch-input,\
	    test -s $(PATCH_PARASITICS)/SS.spef && test -s $(PATCH_PARASITICS)/FF.spef)

# Release 1.0 closed at +6.0 ps of setup at SS, and the patch must keep that.
# A round with a setup margin of 5 ps stops at +5.8 ps in its own session
# (+5.7 at sign-off), since the patch's router lengthened a net on the
# index_e5 path; a margin of 8 ps repairs that path too.
PATCH_SETUP_MARGIN ?= 8

# The rounds keep every flop's size, because a round that upsized the window
# state flops also moved them, which lengthened their high-fanout nets.
PATCH_DONT_USE := $(LAYOUT_DONT_USE) SDFH*

PATCH_TIMING_VARS := TIMING_VARIANT=patch_timing \
    TIMING_INPUT_ODB=$(abspath $(ROUTED_PATCH)) TIMING_INPUT_SDC=$(abspath $(PATCH_START)/6_final.sdc) \
    TIMING_PARASITICS=$(abspath $(PATCH_PARASITICS)) TIMING_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
    LAYOUT_DONT_USE="$(PATCH_DONT_USE)"

# The round times the nets that it changes on placement estimates, which
# read the long nets of the copied bank port address cones at about half
# their routed capacitance, so the first round misses setup at SS after its
# route. A second round on the first one's layout, with that layout's own
# sign-off parasitics, repairs what the route took. timing.mk names its stamp
# 'timing', so each round keeps its stamp in a folder of its own.
PATCH_TIMING_VARS_ROUND2 := TIMING_VARIANT=patch_timing2 \
    TIMING_INPUT_ODB=$(abspath $(PATCH_ROUND1).odb) TIMING_INPUT_SDC=$(abspath $(PATCH_START)/6_final.sdc) \
    TIMING_PARASITICS=$(abspath $(PATCH_PARASITICS_ROUND1)) TIMING_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
    LAYOUT_DONT_USE="$(PATCH_DONT_USE)" STAMPS=$(abspath $(PATCH_DIR))/stamps-round2

patch-round1: patch-parasitics
	$(MAKE) --no-print-directory timing $(PATCH_TIMING_VARS)
	cp $(FLOW_WORK)/patch_timing.odb $(PATCH_ROUND1).odb
	cp $(FLOW_WORK)/patch_timing.gds $(PATCH_ROUND1).gds
	cp $(FLOW_WORK)/patch_timing.v $(PATCH_ROUND1).v

patch-parasitics-round1: patch-round1
	$(call run_stage,patch-parasitics-round1,$(call content_hash,$(PATCH_ROUND1).odb,$(PATCH_ROUTE_HASH)),\
	    $(PATCH_SIGNOFF) -D layout=round1 --only parasitics --out $(BUILD)/signoff/patch-round1,\
	    test -s $(PATCH_PARASITICS_ROUND1)/SS.spef && test -s $(PATCH_PARASITICS_ROUND1)/FF.spef)

patch-round2: patch-parasitics-round1
	$(MAKE) --no-print-directory timing $(PATCH_TIMING_VARS_ROUND2)
	cp $(FLOW_WORK)/patch_timing2.odb $(PATCH_ROUND2).odb
	cp $(FLOW_WORK)/patch_timing2.gds $(PATCH_ROUND2).gds
	cp $(FLOW_WORK)/patch_timing2.v $(PATCH_ROUND2).v

patch-parasitics-round2: patch-round2
	$(call run_stage,patch-parasitics-round2,$(call content_hash,$(PATCH_ROUND2).odb,$(PATCH_ROUTE_HASH)),\
	    $(PATCH_SIGNOFF) -D layout=round2 --only parasitics --out $(BUILD)/signoff/patch-round2,\
	    test -s $(PATCH_PARASITICS_ROUND2)/SS.spef && test -s $(PATCH_PARASITICS_ROUND2)/FF.spef)

# The second round met setup on its estimates and read -11.3 ps at SS after
# its route, and two more rounds of the same kind reached -3.0 and -2.3 ps:
# each change of a long net took back most of what the estimates gave it.
# The third round is the timing round of eco/fitted, whose sessions give the
# changed nets wire resistance and capacitance fitted to sign-off's SPEF.
PATCH_TIMING_VARS_ROUND3 := TIMING_DIRECTORY=$(PROJECT_ROOT)/eco/fitted TIMING_VARIANT=patch_timing3 \
    TIMING_INPUT_ODB=$(abspath $(PATCH_ROUND2).odb) TIMING_INPUT_SDC=$(abspath $(PATCH_START)/6_final.sdc) \
    TIMING_PARASITICS=$(abspath $(PATCH_PARASITICS_ROUND2)) TIMING_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
    LAYOUT_DONT_USE="$(PATCH_DONT_USE)" STAMPS=$(abspath $(PATCH_DIR))/stamps-round3

patch-timing: patch-parasitics-round2
	$(MAKE) --no-print-directory timing $(PATCH_TIMING_VARS_ROUND3)
	cp $(FLOW_WORK)/patch_timing3.odb $(PATCH_FINAL).odb
	cp $(FLOW_WORK)/patch_timing3.gds $(PATCH_FINAL).gds
	cp $(FLOW_WORK)/patch_timing3.v $(PATCH_FINAL).v

# The hash of the last round's inputs as they are now, for the hand-off
# manifest
patch-timing-hash:
	@$(MAKE) -s --no-print-directory timing-hash $(PATCH_TIMING_VARS_ROUND3)

timing-hash:
	@echo $(TIMING_HASH)

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

.PHONY: patch-signoff patch-targets patch-scan-shift patch-points patch-moved-cells patch-frozen-table patch-undecided-cones

# The frozen table is generated from the patch report, the report of the
# repair before routing and the start cells that the timing rounds moved or
# removed (eco/moved.txt, generated from the start and final layouts), and
# committed.
patch-moved-cells:
	openroad -python -exit eco/moved_cells.py --start $(PATCH_START)/eco.odb --final $(PATCH_FINAL).odb \
	    --patch-report $(PATCH_DIR)/cells/patch.rpt --repair-report $(PATCH_DIR)/repair/patch_repair.rpt \
	    --out eco/moved.txt

patch-frozen-table:
	$(PYTHON) eco/frozen_table.py --patch-report $(PATCH_DIR)/cells/patch.rpt \
	    --repair-report $(PATCH_DIR)/repair/patch_repair.rpt \
	    --moved eco/moved.txt --out signoff/atikokan_cat_eco.frozen.toml

patch-targets:
	status=0; \
	$(PYTHON) $(TARGET_CHECKS) --stage final \
	    --odb $(PATCH_FINAL).odb --floorplan $(START_FLOW)/floorplan.odb \
	    --spef $(BUILD)/signoff/atikokan_cat_eco/parasitics \
	    --work $(BUILD)/checks/patch-targets || status=1; \
	$(PYTHON) tests/targets/check_macro_power.py $(BUILD)/signoff/atikokan_cat_eco/power/instances.tsv || status=1; \
	exit $$status

patch-scan-shift:
	$(PYTHON) tests/scan/scan_shift.py --odb $(PATCH_FINAL).odb --chains $(PATCH_DIR)/scan_chains.json \
	    --kit $(KIT_DIR) --work $(BUILD)/checks/patch-scan --threads $(THREADS)

# Equivalence points that sign-off's equiv leaves undecided, checked against
# release 1.0: the same cone as in its signed-off layout, and RTL proved equal.
# It stood in for equiv while the patch kept release 1.0's parity trees; the
# patch now copies those cones (eco/restructured.txt), so equiv leaves no
# point and this check is no longer part of patch-signoff.
PATCH_RTL_EQUIV := $(BUILD)/checks/patch-rtl-equiv

patch-points:
	mkdir -p $(PATCH_RTL_EQUIV)
	$(PYTHON) eco/rtl_equiv.py --old design.json --new eco/design.json \
	    --points $(BUILD)/signoff/atikokan_cat_eco/equiv/points.txt \
	    --models tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv tests/models/ICGx1_ASAP7_75t_L.sv \
	    --work $(PATCH_RTL_EQUIV)
	$(PYTHON) eco/check_points.py --points $(BUILD)/signoff/atikokan_cat_eco/equiv/points.txt \
	    --start $(PATCH_START)/eco.v --final $(PATCH_FINAL).v \
	    --rtl-log $(PATCH_RTL_EQUIV)/equiv.log --kit $(KIT_DIR)

# Gates in the cones of the points that equiv leaves undecided, in release
# 1.0's netlist and in the resynthesized one (what a patch that took the new
# structure of those cones would remove and copy)
patch-undecided-cones:
	$(PYTHON) eco/reports/undecided_cones.py --points $(BUILD)/signoff/atikokan_cat_eco/equiv/points.txt \
	    --old $(PATCH_START)/synth.v --new $(PATCH_NETLIST) --kit $(KIT_DIR)

# The cones that the patch copies from the new netlist by structure although
# their function is unchanged (eco/restructured.txt, committed), from the
# points of an equiv run on a patch made without them. RESTRUCTURED_SOURCE
# names that run in the file's header.
RESTRUCTURED_POINTS ?= $(BUILD)/signoff/atikokan_cat_eco/equiv/points.txt
RESTRUCTURED_SOURCE ?= $(RESTRUCTURED_POINTS)

.PHONY: patch-restructured-groups

patch-restructured-groups:
	$(PYTHON) eco/reports/restructured_groups.py --points $(RESTRUCTURED_POINTS) \
	    --source "$(RESTRUCTURED_SOURCE)" --out eco/restructured.txt

# The four-state reset check runs on the RTL of both layouts that the target
# builds, the start's and the patch's.
patch-signoff: pytest-ready patch-timing
	status=0; \
	$(PATCH_SIGNOFF) $(RECORD) || status=1; \
	$(MAKE) --no-print-directory -k patch-targets patch-scan-shift xcheck patch-xcheck || status=1; \
	exit $$status

# The patched layout with every logic cell that the patch and its timing round
# added drawn in yellow
.PHONY: patch-picture

patch-picture:
	mkdir -p $(PICTURES)
	openroad -python -exit eco/added_cells.py --start $(PATCH_START)/eco.odb \
	    --final $(PATCH_FINAL).odb --output $(PICTURES)/patch-added.txt
	$(PYTHON) flow/picture.py $(PATCH_FINAL).odb --kit $(BUILD)/kit/asap7 --scratch $(PICTURES)/scratch \
	    --threads $(PICTURE_THREADS) --marked $(PICTURES)/patch-added.txt \
	    --png $(PICTURES)/patch-marked.png --small-png $(PICTURES)/patch-marked-small.png

# Worst slack into, out of and through the cells that the patch and its round
# added, in mode func, each corner in a report session of the timing round
PATCH_PATHS := $(BUILD)/checks/patch-paths

.PHONY: patch-new-paths

patch-new-paths:
	rm -rf $(PATCH_PATHS) && mkdir -p $(PATCH_PATHS)
	openroad -python -exit eco/added_cells.py --start $(PATCH_START)/eco.odb \
	    --final $(PATCH_FINAL).odb --output $(PATCH_PATHS)/added.txt
	for corner in WC BC; do \
	    $(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_VARIANT=patch_paths \
	        RUN_SCRIPT=$(PROJECT_ROOT)/eco/reports/new_paths.tcl RUN_LOG_NAME_STEM=new_paths_$$corner \
	        CORNERS=$$corner TIMING_MODE=func TIMING_TITLE="Patched layout at $$corner" \
	        TIMING_INPUT_ODB=$(abspath $(PATCH_FINAL).odb) \
	        TIMING_PARASITICS="WC $(abspath $(BUILD))/signoff/atikokan_cat_eco/parasitics/SS.spef BC $(abspath $(BUILD))/signoff/atikokan_cat_eco/parasitics/FF.spef" \
	        TIMING_REPORT=$(abspath $(PATCH_PATHS))/new_paths.rpt NEW_PATHS_CELLS=$(abspath $(PATCH_PATHS))/added.txt \
	        run || exit 1; \
	done
	cat $(PATCH_PATHS)/new_paths.rpt

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

.PHONY: patch-bench-1.0 patch-pytest

# Release 1.0's testbench, unchanged, on the changed RTL
patch-bench-1.0: patch-sources
	$(MAKE) --no-print-directory bench RTL_FILES="$(PATCH_FILES)" BENCH_DIR=$(PATCH_DIR)/bench-1.0

# Four-state reset check of the changed RTL
.PHONY: patch-xcheck

patch-xcheck: patch-sources
	$(PYTHON) tests/xcheck/run_xcheck.py --design eco/design.json --work $(PATCH_DIR)/xcheck

# The model's tests in the patched copy
patch-pytest: patch-sources
	cd $(PATCH_SOURCES) && $(PYTHON) -m pytest -q tests/test_model.py tests/test_error_log.py
