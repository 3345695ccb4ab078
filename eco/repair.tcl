# ============================================================================
# repair.tcl    Slew and setup repair of the patch before routing
# ============================================================================
# The copied cones come without the buffers and sizes that release 1.0's
# placement gave its own cones, so the patch is repaired at the slow corner
# before it is routed: one session of the timing round (session.tcl, task
# setup) on the patched placement, with the start layout's SPEF for the nets
# that the patch left alone and placement estimates for the others. The new
# buffers and resized cells are then legalized with every other cell locked.

source $::env(SCRIPTS_DIR)/load.tcl

set repair_start     [clock seconds]
set timing_directory [file dirname [file normalize [info script]]]
set project_root     [file dirname $timing_directory]
set input_odb        $::env(REPAIR_INPUT_ODB)
set output_odb       $::env(REPAIR_OUTPUT_ODB)
set session_odb      $::env(RESULTS_DIR)/patch_repair_session.odb
set figures_file     $::env(RESULTS_DIR)/patch_repair_figures.txt
set report_file      $::env(REPORTS_DIR)/patch_repair.rpt
set ::env(TIMING_REPORT) $report_file

source $project_root/flow/eco/checks.tcl
source $timing_directory/procedures.tcl

file mkdir $::env(REPORTS_DIR) $::env(RESULTS_DIR)
file delete -force $report_file $session_odb $figures_file $output_odb

report_line "Repair of the patch before routing, on $input_odb"
report_line "Parasitics: $::env(REPAIR_PARASITICS) for nets as in $::env(REPAIR_BASELINE_ODB), placement estimates for the others"

# ----------------------------------------------------------------------------
# Setup session at the slow corner
# ----------------------------------------------------------------------------

set settings [dict create \
  CORNERS              WC \
  TIMING_TASK          setup \
  TIMING_MODE          flow \
  TIMING_TITLE         "Slew and setup repair at SS, before routing" \
  TIMING_INPUT_ODB     $input_odb \
  TIMING_OUTPUT_ODB    $session_odb \
  TIMING_FIGURES       $figures_file \
  TIMING_PARASITICS    [list WC $::env(REPAIR_PARASITICS)] \
  TIMING_BASELINE_ODB  $::env(REPAIR_BASELINE_ODB) \
  TIMING_SETUP_MARGIN  $::env(REPAIR_SETUP_MARGIN) \
  TIMING_HOLD_MARGIN   $::env(REPAIR_SETUP_MARGIN) \
  TIMING_CLOCK_TCL     $::env(REPAIR_CLOCK_TCL)]
dict for {name value} $settings {
  set ::env($name) $value
}
log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $timing_directory/session.tcl >@ stdout 2>@ stderr
if {![file exists $session_odb] || ![file exists $figures_file]} {
  error "repair: the setup session wrote no database or no figures"
}
set channel [open $figures_file]
set figures [string trim [read $channel]]
close $channel
if {[llength $figures] != 7 || [lindex $figures 0] ne "WC"} {
  error "repair: unreadable figures: $figures"
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

log_cmd read_db $session_odb
set block [ord::get_db_block]

set input_database   [read_input_block $input_odb]
set input_block      [[$input_database getChip] getBlock]
set before_placement [placement_snapshot $input_block]
set before_nets      [net_signatures $input_block]
odb::dbDatabase_destroy $input_database

# Cells of the start layout, whose moves the frozen table must name
set start_database [read_input_block $::env(REPAIR_START_ODB)]
set start_cells    [placement_snapshot [[$start_database getChip] getBlock]]
odb::dbDatabase_destroy $start_database

set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_placement $name]
      && [dict get $before_placement $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after_placement [placement_snapshot $block]
set added   0
set resized 0
set moved   [list]
set moved_patch 0
dict for {name state} $after_placement {
  if {![dict exists $before_placement $name]} {
    incr added
    continue
  }
  set previous [dict get $before_placement $name]
  if {[lindex $previous 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $previous 1 end] ne [lrange $state 1 end]} {
    if {[dict exists $start_cells $name]} {
      lappend moved $name
    } else {
      incr moved_patch
    }
  }
}

# Nets whose pins changed lose their wires, so that the patch's routing
# routes them again
set cleared_wires 0
set changed [changed_nets $block $before_nets]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared_wires
  }
}

log_cmd write_db $output_odb

report_line ""
report_line "Cells: $added added, $resized resized, $moved_patch patch cells moved,\
  [llength $moved] start cells moved"
foreach name [lsort $moved] {
  report_line "  moved start cell $name"
}
report_line "Nets changed by the repair: [llength $changed], $cleared_wires of them with wires cleared"
report_line [format "Setup at SS after repair: WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [lindex $figures 1] [lindex $figures 2] [lindex $figures 3]]
report_line "Run time: [expr {[clock seconds] - $repair_start}] s"
