# ============================================================================
# handoff.mk    Views of the signed-off block for chip integration
# ============================================================================

# The views are built from the saved databases alone, so no target here runs
# a flow stage. HANDOFF_STAGE picks the block:
#   round  release 1.0.1, the second timing round's layout (flow/round.mk),
#          with the parasitics of its sign-off run (the default)
#   patch  release 1.1, the patched layout after its timing rounds
#          (eco/eco.mk), with the parasitics of its sign-off run
#   eco    release 1.0.1's ECO stage before the second round, with the
#          parasitics that sign-off extracted of it for that round
#   final  release 1.0.1's finished block before the ECO stage, with the
#          parasitics that sign-off extracted of it for the ECO stage
# A stage whose sign-off report is not SIGNOFF PASS of its database is
# handed over only when HANDOFF_STAGE is given on the command line.
HANDOFF_STAGE ?= round
HANDOFF_NAMED := $(filter command line,$(origin HANDOFF_STAGE))

HANDOFF_TOP              := atikokan_cat
HANDOFF_DIRECTORY        := $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK             := $(HANDOFF_DIRECTORY)/work
HANDOFF_SCRIPTS          := $(FLOW_DIRECTORY)/handoff
HANDOFF_PLACEMENT        := $(FLOW_DIRECTORY)/macro_placement.tsv

HANDOFF_ODB_final        := $(FLOW_WORK)/final.odb
HANDOFF_ODB_eco          := $(FLOW_WORK)/eco.odb
HANDOFF_ODB_round        := $(FLOW_WORK)/round.odb
HANDOFF_ODB_patch        := $(PROJECT_ROOT)/build/patch/final.odb
HANDOFF_ODB              := $(HANDOFF_ODB_$(HANDOFF_STAGE))
HANDOFF_GDS              := $(basename $(HANDOFF_ODB)).gds
HANDOFF_NETLIST          := $(basename $(HANDOFF_ODB)).v

HANDOFF_SIGNOFF_final    := $(PROJECT_ROOT)/signoff/atikokan_cat.toml
HANDOFF_SIGNOFF_eco      := $(PROJECT_ROOT)/signoff/atikokan_cat.toml
HANDOFF_SIGNOFF_round    := $(PROJECT_ROOT)/signoff/atikokan_cat.toml
HANDOFF_SIGNOFF_patch    := $(PROJECT_ROOT)/signoff/atikokan_cat_eco.toml
HANDOFF_SIGNOFF          := $(HANDOFF_SIGNOFF_$(HANDOFF_STAGE))

HANDOFF_REPORT_final     := $(PROJECT_ROOT)/build/signoff/eco-input/report.json
HANDOFF_REPORT_eco       := $(PROJECT_ROOT)/build/signoff/round-input/report.json
HANDOFF_REPORT_round     := $(PROJECT_ROOT)/build/signoff/atikokan_cat/report.json
HANDOFF_REPORT_patch     := $(PROJECT_ROOT)/build/signoff/atikokan_cat_eco/report.json
HANDOFF_REPORT           := $(HANDOFF_REPORT_$(HANDOFF_STAGE))

HANDOFF_PARASITICS_final := $(ECO_PARASITICS)
HANDOFF_PARASITICS_eco   := $(ROUND_PARASITICS)
HANDOFF_PARASITICS_round := $(PROJECT_ROOT)/build/signoff/atikokan_cat/parasitics
HANDOFF_PARASITICS_patch := $(PROJECT_ROOT)/build/signoff/atikokan_cat_eco/parasitics
HANDOFF_PARASITICS       ?= $(HANDOFF_PARASITICS_$(HANDOFF_STAGE))

# The chains in shift order: as stitched after the clock tree, and with the
# patch's flops stitched in for release 1.1
HANDOFF_CHAINS_final     := $(CTS_CHAINS)
HANDOFF_CHAINS_eco       := $(CTS_CHAINS)
HANDOFF_CHAINS_round     := $(CTS_CHAINS)
HANDOFF_CHAINS_patch     := $(PROJECT_ROOT)/build/patch/scan_chains.json
HANDOFF_CHAINS           := $(HANDOFF_CHAINS_$(HANDOFF_STAGE))

# The stamp of the stage that wrote the database, and the hash of its inputs
# at this commit; the manifest says whether they agree
HANDOFF_STAMP_final      := $(STAMPS)/finish
HANDOFF_STAMP_eco        := $(STAMPS)/eco
HANDOFF_STAMP_round      := $(ROUND_STAMPS)/timing
HANDOFF_STAMP_patch      := $(PROJECT_ROOT)/build/patch/stamps-round3/timing
HANDOFF_HASH_final        = $(FINISH_HASH)
HANDOFF_HASH_eco          = $(ECO_HASH)
HANDOFF_HASH_round        = $(shell $(MAKE) -s --no-print-directory -C $(PROJECT_ROOT) round-hash)
HANDOFF_HASH_patch        = $(shell $(MAKE) -s --no-print-directory -C $(PROJECT_ROOT) patch-timing-hash)

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# handoff-inputs stops when these modes differ from those of the sign-off
# configuration.
HANDOFF_MODES            := func shift
HANDOFF_MODEL_MODE       := func
HANDOFF_MODEL_CORNERS    := SS FF
HANDOFF_SPEF_CORNERS     := SS TT FF

HANDOFF_LIBRARY_SS       := WC_LIB_FILES
HANDOFF_LIBRARY_FF       := BC_LIB_FILES
handoff_libraries         = $(shell $(ORFS) print-$(HANDOFF_LIBRARY_$(1)) | sed -n 's/^$(HANDOFF_LIBRARY_$(1)): //p')
HANDOFF_LIBS_SS           = $(call handoff_libraries,SS)
HANDOFF_LIBS_FF           = $(call handoff_libraries,FF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := gds=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).gds \
                 lef=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).lef \
                 $(foreach corner,$(HANDOFF_MODEL_CORNERS),liberty_$(corner)=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_$(corner).lib) \
                 netlist=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).v \
                 supply_netlist=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).pg.v \
                 $(foreach corner,$(HANDOFF_SPEF_CORNERS),spef_$(corner)=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),sdc_$(mode)=$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_$(mode).sdc) \
                 pin_order=$(HANDOFF_DIRECTORY)/pins.cfg \
                 kit_setup=$(HANDOFF_DIRECTORY)/setup_kit.py \
                 macro_placement=$(HANDOFF_DIRECTORY)/macro_placement.tsv \
                 scan_chains=$(HANDOFF_DIRECTORY)/scan_chains.json
HANDOFF_FILES := $(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst =, ,$(view))))

HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) \
                 $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(PROJECT_ROOT)/constraints/$(mode).sdc) \
                 $(FLOW_DIRECTORY)/pins.cfg $(PROJECT_ROOT)/kit/setup_kit.py $(HANDOFF_PLACEMENT) \
                 $(HANDOFF_CHAINS)

# $(1) builds $@ and is kept beside it, for the manifest
define handoff_record
	@mkdir -p $(HANDOFF_WORK)
	$(1)
	@printf '%s\n' '$(subst ','"'"',$(strip $(1)))' > $(HANDOFF_WORK)/$(notdir $@).cmd
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff-views handoff-inputs handoff-check

handoff-views: handoff-check
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --root $(PROJECT_ROOT) --stage $(HANDOFF_STAGE) \
	    --stamp $(HANDOFF_STAMP_$(HANDOFF_STAGE)) --inputs-hash $(HANDOFF_HASH_$(HANDOFF_STAGE)) \
	    --commands $(HANDOFF_WORK) --signoff $(HANDOFF_WORK)/signoff.txt \
	    --output $(HANDOFF_DIRECTORY)/MANIFEST.tsv $(HANDOFF_VIEWS)

handoff-inputs:
	@if [ -z "$(HANDOFF_ODB)" ]; then echo "handoff: no stage $(HANDOFF_STAGE), use round, patch, eco or final" >&2; exit 1; fi
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    if [ ! -s $$file ]; then echo "handoff: $$file is missing" >&2; missing=1; fi; \
	done; \
	exit $$missing
	@modes=$$($(PYTHON) $(HANDOFF_SCRIPTS)/modes.py $(HANDOFF_SIGNOFF)); \
	if [ "$$modes" != "$(HANDOFF_MODES)" ]; then \
	    echo "handoff: sign-off has modes '$$modes', the hand-off '$(HANDOFF_MODES)'" >&2; exit 1; \
	fi
	@rm -rf $(HANDOFF_DIRECTORY) && mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) $(HANDOFF_SCRIPTS)/verdict.py --report $(HANDOFF_REPORT) --odb $(HANDOFF_ODB) \
	    --root $(PROJECT_ROOT) --stage $(HANDOFF_STAGE) $(if $(HANDOFF_NAMED),--named) \
	    --output $(HANDOFF_WORK)/signoff.txt

handoff-check: $(HANDOFF_FILES)
	$(PYTHON) $(PROJECT_ROOT)/tests/check_views.py \
	    --lef $(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).lef \
	    --netlist $(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).v \
	    --supply-netlist $(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).pg.v \
	    $(foreach corner,$(HANDOFF_MODEL_CORNERS),--liberty $(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_$(corner).lib) \
	    --pins $(HANDOFF_DIRECTORY)/pins.cfg \
	    $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_$(mode).sdc) \
	    | tee $(HANDOFF_WORK)/check_views.log

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------

$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).gds: handoff-inputs
	$(call handoff_record,cp $(HANDOFF_GDS) $@)

$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).v: handoff-inputs
	$(call handoff_record,cp $(HANDOFF_NETLIST) $@)

$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).pg.v: handoff-inputs
	$(call handoff_record,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUTPUT=$@ \
	    openroad -no_init -exit -threads $(THREADS) $(HANDOFF_SCRIPTS)/netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; })

# write_abstract_lef -bloat_occupied_layers would cover the whole block on
# every layer, the edge pins and the M9 supply pins included, so the
# writer's shapes are kept and abstract.py adds the M8 and M9 supply pins.
$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP).lef: handoff-inputs
	$(call handoff_record,openroad -python -exit -threads $(THREADS) \
	    $(HANDOFF_SCRIPTS)/abstract.py --odb $(HANDOFF_ODB) --lef $@ > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; })
	@grep '^abstract.py:' $(HANDOFF_WORK)/abstract.log

$(HANDOFF_DIRECTORY)/macro_placement.tsv: handoff-inputs
	$(call handoff_record,openroad -python -exit -threads $(THREADS) \
	    $(HANDOFF_SCRIPTS)/macro_placement.py --odb $(HANDOFF_ODB) --output $@ > $(HANDOFF_WORK)/macro_placement.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/macro_placement.log; exit 1; })
	@cmp -s $@ $(HANDOFF_PLACEMENT) || { diff $(HANDOFF_PLACEMENT) $@; \
	    echo "handoff: flow/macro_placement.tsv differs from the $(HANDOFF_STAGE) database" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_%.spef: handoff-inputs
	$(call handoff_record,cp $(HANDOFF_PARASITICS)/$*.spef $@)

# write_timing_model would count the driving cell of the clock port into
# every arc, so the model reads the mode's SDC without set_driving_cell.
$(HANDOFF_WORK)/$(HANDOFF_MODEL_MODE).model.sdc: handoff-inputs
	sdc=$$($(PYTHON) $(HANDOFF_SCRIPTS)/modes.py $(HANDOFF_SIGNOFF) $(HANDOFF_MODEL_MODE)); \
	cd $(PROJECT_ROOT) && cat $$sdc | awk '/^[[:space:]]*set_driving_cell/ {dropped++; next} {print} END {exit dropped ? 0 : 1}' > $@ \
	    || { echo "handoff: $$sdc sets no driving cell to leave out" >&2; exit 1; }

# One session per corner, because with several corners loaded the fast
# model would take the slow corner's clock-to-output delays.
$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_MODEL_MODE).model.sdc
	$(call handoff_record,cd $(HANDOFF_WORK) && \
	    HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_ODB=$(HANDOFF_ODB) \
	    HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$*.spef HANDOFF_SDC=$< HANDOFF_ROOT=$(PROJECT_ROOT) \
	    HANDOFF_LIBRARY=$(HANDOFF_TOP)_$* HANDOFF_CELL=$(HANDOFF_TOP) HANDOFF_OUTPUT=$(HANDOFF_WORK)/$*.model.lib \
	    openroad -no_init -exit -threads $(THREADS) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_WORK)/$*.model.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*.model.log; exit 1; }; \
	    $(PYTHON) $(HANDOFF_SCRIPTS)/liberty_supplies.py --power VDD --ground VSS $(HANDOFF_WORK)/$*.model.lib $@)
	@grep '^timing_model:' $(HANDOFF_WORK)/$*.model.log

$(HANDOFF_DIRECTORY)/$(HANDOFF_TOP)_%.sdc: handoff-inputs
	$(call handoff_record,cd $(HANDOFF_WORK) && \
	    HANDOFF_CORNERS="$(HANDOFF_MODEL_CORNERS)" HANDOFF_LIBS_SS="$(HANDOFF_LIBS_SS)" HANDOFF_LIBS_FF="$(HANDOFF_LIBS_FF)" \
	    HANDOFF_SPEF_SS=$(HANDOFF_PARASITICS)/SS.spef HANDOFF_SPEF_FF=$(HANDOFF_PARASITICS)/FF.spef \
	    HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_ROOT=$(PROJECT_ROOT) HANDOFF_MODE=$* \
	    HANDOFF_MODE_SDC="$$($(PYTHON) $(HANDOFF_SCRIPTS)/modes.py $(HANDOFF_SIGNOFF) $*)" HANDOFF_OUTPUT=$@ \
	    openroad -no_init -exit -threads $(THREADS) $(HANDOFF_SCRIPTS)/constraints.tcl > $(HANDOFF_WORK)/$*.sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$*.sdc.log; exit 1; })
	@grep '^constraints:' $(HANDOFF_WORK)/$*.sdc.log

# ----------------------------------------------------------------------------
# Files handed over as committed
# ----------------------------------------------------------------------------

$(HANDOFF_DIRECTORY)/pins.cfg: handoff-inputs
	$(call handoff_record,cp $(FLOW_DIRECTORY)/pins.cfg $@)

$(HANDOFF_DIRECTORY)/setup_kit.py: handoff-inputs
	$(call handoff_record,cp $(PROJECT_ROOT)/kit/setup_kit.py $@)

# The scan chains in shift order
$(HANDOFF_DIRECTORY)/scan_chains.json: handoff-inputs
	$(call handoff_record,cp $(HANDOFF_CHAINS) $@)
