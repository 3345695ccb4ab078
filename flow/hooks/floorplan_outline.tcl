# ============================================================================
# floorplan_outline.tcl    Floorplan DEF from floorplan.py
# ============================================================================

# floorplan.tcl reads FLOORPLAN_DEF right after this hook, so the script sizes
# the core on a copy of the netlist as loaded here. Dead logic is removed
# first, as floorplan.tcl would do next, so that it does not count as area.
eliminate_dead_logic

set netlist $::env(OBJECTS_DIR)/floorplan_netlist.odb
write_db $netlist

exec $::env(OPENROAD_EXE) -python -exit $::env(FLOORPLAN_SCRIPT) outline \
  --odb  $netlist \
  --pins $::env(PIN_ORDER_FILE) \
  --def  $::env(FLOORPLAN_DEF) >@ stdout 2>@ stderr
