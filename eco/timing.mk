# ============================================================================
# timing.mk    Per-corner timing round on a routed block
# ============================================================================

TIMING_DIRECTORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifndef FLOW_DIRECTORY
include $(TIMING_DIRECTORY)/../flow/flow.mk
endif

TIMING_VARIANT      ?= timing
TIMING_RESULTS       = $(FLOW_WORK)/results/asap7/atikokan_cat/$(TIMING_VARIANT)
TIMING_INPUT_SDC    ?= $(FLOW_RESULTS)/6_final.sdc
TIMING_PARASITICS   ?= $(PROJECT_ROOT)/build/signoff/timing-input/parasitics
TIMING_SETUP_MARGIN ?= 5
TIMING_HOLD_MARGIN  ?= 10
TIMING_ROUTE_MEMORY ?=

# The input's GDS and netlist lie beside it under the same stem, and pass
# through when nothing needs repair.
TIMING_INPUT_STEM = $(basename $(TIMING_INPUT_ODB))

TIMING_ODB     = $(FLOW_WORK)/$(TIMING_VARIANT).odb
TIMING_GDS     = $(FLOW_WORK)/$(TIMING_VARIANT).gds
TIMING_NETLIST = $(FLOW_WORK)/$(TIMING_VARIANT).v

TIMING_ORFS = $(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FLOW_VARIANT=$(TIMING_VARIANT)

# Deferred, so that the database and the SPEFs are hashed only when the
# round runs
TIMING_INPUTS = eco/timing.mk \
                $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(TIMING_DIRECTORY)/*.tcl)) \
                flow/eco/checks.tcl flow/eco/extract.tcl flow/eco/modes.sdc \
                flow/hooks/eco_clock_balance.tcl flow/hooks/wire_rc.tcl \
                constraints/func.sdc constraints/shift.sdc \
                $(TIMING_INPUT_ODB) $(TIMING_INPUT_SDC) \
                $(TIMING_PARASITICS)/SS.spef $(TIMING_PARASITICS)/FF.spef
TIMING_HASH   = $(call content_hash,$(TIMING_INPUTS),$(KIT_FINGERPRINT) $(TIMING_SETUP_MARGIN) $(TIMING_HOLD_MARGIN) $(LAYOUT_DONT_USE))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: timing

# timing.tcl leaves timing.state as its last act: "clean" passes the input
# through, "patched" has the final report and the GDS written for the new
# variant. Anything else, a router violation included, stops the round.
timing:
	$(if $(TIMING_INPUT_ODB),,$(error timing: TIMING_INPUT_ODB must name the routed block))
	$(call run_stage,timing,$(TIMING_HASH),\
	    rm -rf $(TIMING_RESULTS) && \
	    $(TIMING_ORFS) RUN_SCRIPT=$(TIMING_DIRECTORY)/timing.tcl RUN_LOG_NAME_STEM=6_0_timing \
	        TIMING_INPUT_ODB=$(TIMING_INPUT_ODB) TIMING_INPUT_SDC=$(TIMING_INPUT_SDC) \
	        TIMING_PARASITICS=$(TIMING_PARASITICS) \
	        TIMING_CLOCK_TCL=$(FLOW_DIRECTORY)/hooks/eco_clock_balance.tcl \
	        TIMING_SETUP_MARGIN=$(TIMING_SETUP_MARGIN) TIMING_HOLD_MARGIN=$(TIMING_HOLD_MARGIN) \
	        TIMING_ROUTE_MEMORY=$(TIMING_ROUTE_MEMORY) run && \
	    state=$$(cat $(TIMING_RESULTS)/timing.state) && \
	    if [ "$$state" = patched ]; then \
	        $(TIMING_ORFS) do-6_report do-gds && \
	        stem=$(TIMING_RESULTS)/6_final; \
	    elif [ "$$state" = clean ]; then \
	        stem=$(TIMING_INPUT_STEM); \
	    else \
	        echo "timing: unknown state '$$state'" >&2 && false; \
	    fi,\
	    cp $$stem.odb $(TIMING_ODB) && \
	    cp $$stem.gds $(TIMING_GDS) && \
	    cp $$stem.v $(TIMING_NETLIST))
