# ============================================================================
# round.mk    Second timing round of release 1.0.1
# ============================================================================

# The ECO stage times the nets that it changes on placement estimates, and
# their routes can take more: on release 1.0.1 it met +5.3 ps of setup at SS
# before its route and read -2.3 ps after it. This round times the ECO
# stage's layout on that layout's own sign-off parasitics, each corner in a
# session of its own (eco/timing.tcl), and gives the signed-off layout.
ROUND_PARASITICS := $(PROJECT_ROOT)/build/signoff/round-input/parasitics
ROUND_STAMPS     := $(FLOW_WORK)/stamps-round
ROUND_ODB        := $(FLOW_WORK)/round.odb

# The round keeps every flop's size, as release 1.1's rounds do.
ROUND_VARS := TIMING_VARIANT=round TIMING_INPUT_ODB=$(ECO_ODB) \
    TIMING_PARASITICS=$(ROUND_PARASITICS) TIMING_SETUP_MARGIN=5 TIMING_HOLD_MARGIN=5 \
    LAYOUT_DONT_USE="$(LAYOUT_DONT_USE) SDFH*" STAMPS=$(ROUND_STAMPS)

.PHONY: round round-parasitics round-hash

round-parasitics: eco
	$(call run_stage,round-parasitics,$(call content_hash,$(ECO_ODB),$(ECO_HASH)),\
	    signoff run signoff/atikokan_cat.toml -D layout=eco --only parasitics \
	        -j $(THREADS) --out $(PROJECT_ROOT)/build/signoff/round-input,\
	    test -s $(ROUND_PARASITICS)/SS.spef && test -s $(ROUND_PARASITICS)/FF.spef)

# timing.mk names its stamp 'timing', so the round keeps its stamps apart
# from those of release 1.1's rounds.
round: round-parasitics
	$(MAKE) --no-print-directory timing $(ROUND_VARS)

# The hash of the round's inputs as they are now, for the hand-off manifest
round-hash:
	@$(MAKE) -s --no-print-directory timing-hash $(ROUND_VARS)
