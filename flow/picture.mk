# ============================================================================
# picture.mk    Layout pictures of one flow stage
# ============================================================================

PICTURE_HOME    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PICTURES        := $(BUILD)/pictures
PICTURE_THREADS ?= 4
STAGE           ?= place

PICTURE_SOURCE_place := $(BUILD)/flow/placed.odb
PICTURE_SOURCE_cts   := $(BUILD)/flow/cts.odb
PICTURE_SOURCE_route := $(BUILD)/flow/routed.odb
PICTURE_SOURCE_final := $(BUILD)/flow/final.gds
PICTURE_SOURCE_eco   := $(BUILD)/flow/eco.gds
PICTURE_SOURCE_round := $(BUILD)/flow/round.gds
PICTURE_SOURCE_patch := $(BUILD)/patch/final.gds

.PHONY: picture

picture:
	$(if $(PICTURE_SOURCE_$(STAGE)),,$(error STAGE must be place, cts, route, final, eco, round or patch, not '$(STAGE)'))
	$(PYTHON) $(PICTURE_HOME)/picture.py $(PICTURE_SOURCE_$(STAGE)) \
	    --kit $(BUILD)/kit/asap7 \
	    --scratch $(PICTURES)/scratch \
	    --threads $(PICTURE_THREADS) \
	    --png $(PICTURES)/$(STAGE).png \
	    --small-png $(PICTURES)/$(STAGE)-small.png \
	    --density-png $(PICTURES)/$(STAGE)-density.png
