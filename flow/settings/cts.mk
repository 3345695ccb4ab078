# ============================================================================
# cts.mk    Clock tree and post-tree repair settings of atikokan_cat
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/hooks/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/hooks/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The SRAM inputs need 50 ps of hold at every corner, which their Liberty
# holds, and 20 ps more covers the gap to the extracted figures
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
