# ============================================================================
# floorplan.mk    Floorplan, pin, power grid and placement settings
# ============================================================================
#
# The floorplan stage runs as follows:
#   PRE_FLOORPLAN_TCL   openroad -python floorplan.py outline writes FLOORPLAN_DEF
#                       (outline, rows cut around the macros, macros, channel
#                       blockages and pins from pins.cfg)
#   floorplan.tcl       read_def -floorplan_initialize $(FLOORPLAN_DEF)
#   tapcell.tcl         tap and end cells in the rows left by floorplan.py
#   PDN_TCL             pdn.tcl, then pdngen
#   POST_PDN_TCL        check_power_grid, then floorplan.py sources writes
#                       POWER_SOURCES_FILE for the sign-off IR run
# Placement then skips pin placement, because FLOORPLAN_DEF fixes every pin.
# By hand, on a synthesized database:
#   openroad -python -exit flow/floorplan.py outline --odb 1_synth.odb \
#     --pins flow/pins.cfg --def floorplan.def
# with MAKE_TRACKS, TAPCELL_TCL and PLACE_SITE exported as the platform sets them.

FLOORPLAN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# FLOORPLAN_DEF is the only floorplan source, so CORE_UTILIZATION, DIE_AREA
# and CORE_AREA must stay unset.
export FLOORPLAN_SCRIPT  = $(FLOORPLAN_HOME)/floorplan.py
export PIN_ORDER_FILE    = $(FLOORPLAN_HOME)/pins.cfg
export FLOORPLAN_DEF     = $(OBJECTS_DIR)/floorplan.def
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_HOME)/hooks/floorplan_outline.tcl

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

# floorplan.py already cuts the rows around each macro, wider on the edges
# without pins, so tapcell must not cut them again.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL              = $(FLOORPLAN_HOME)/pdn.tcl
export POST_PDN_TCL         = $(FLOORPLAN_HOME)/hooks/pdn_sources.tcl
export POWER_SOURCES_FILE   = $(RESULTS_DIR)/power_sources.toml
export PRE_FINAL_REPORT_TCL = $(FLOORPLAN_HOME)/hooks/pdn_layer_rc.tcl

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PRE_DETAIL_PLACE_TCL = $(FLOORPLAN_HOME)/hooks/floorplan_channels.tcl
