# ============================================================================
# report_stage.tcl    Slack, hold and area of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed stages are read with global-route estimates where no SPEF is given.
if {[env_var_equals REPORT_PARASITICS global_route]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing at each corner
# ----------------------------------------------------------------------------

foreach corner [sta::corners] {
  set name [$corner name]
  puts "corner $name"
  report_worst_slack -max -corner $name -digits 1
  report_tns -max -corner $name -digits 1
  report_worst_slack -min -corner $name -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

if {[env_var_equals REPORT_CLOCKS 1]} {
  report_clock_skew
  report_clock_min_period
}

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

report_design_area
set instances [llength [[ord::get_db_block] getInsts]]
puts "instances $instances"
