# ============================================================================
# pdn_sources.tcl    Bump feed points and supply checks after pdngen
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connectivity
# ----------------------------------------------------------------------------

# Only fixed cells count here: placement has not started, and the tie cells
# that floorplan.tcl adds sit off the rows until it does.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Feed points for the IR run
# ----------------------------------------------------------------------------

set grid_db $::env(OBJECTS_DIR)/floorplan_grid.odb
write_db $grid_db

exec $::env(OPENROAD_EXE) -python -exit $::env(FLOORPLAN_SCRIPT) sources \
  --odb  $grid_db \
  --toml $::env(POWER_SOURCES_FILE) >@ stdout 2>@ stderr
