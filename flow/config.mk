# ============================================================================
# config.mk    OpenROAD-flow-scripts settings of atikokan_cat
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = atikokan_cat
export DESIGN_NICKNAME = atikokan_cat
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(PROJECT_ROOT)/build/kit/asap7
export NUM_CORES      ?= 8

RTL_FILES    ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
WINDOW_DEPTH ?= 12

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers, SLVT is left to timing repair
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = WC BC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),,$(PROJECT_ROOT)/)$(file)))
export VERILOG_TOP_PARAMS     = WINDOW_DEPTH $(WINDOW_DEPTH)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder cells (FAx1, HAxp5) make slow carry chains at this clock
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The SDC then leaves scan_en free, so shift paths are timed and repaired
export FLOW_SCAN_EN_FREE      = 1
export POST_SYNTH_TCL         = $(PROJECT_ROOT)/flow/hooks/post_synth.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/hooks/post_global_place.tcl
export SCAN_CHAIN_FILE        = $(RESULTS_DIR)/scan_chains.json

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

FLOORPLAN_SETTINGS ?= $(PROJECT_ROOT)/flow/floorplan.mk
include $(FLOORPLAN_SETTINGS)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The stage reports are left out; the project's own scripts and the sign-off
# run read the saved databases instead.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

# Settings of the clock tree and routing stages lie in files of their own, so
# that a change there redoes only the stages that read them.
include $(PROJECT_ROOT)/flow/settings/cts.mk
include $(PROJECT_ROOT)/flow/settings/route.mk
