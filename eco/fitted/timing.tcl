# ============================================================================
# timing.tcl    Timing round with fitted estimates of the changed nets
# ============================================================================

# The timing round of eco/timing.tcl, whose sessions (session.tcl in this
# folder) give the nets that the round changes the signal wire resistance
# and capacitance fitted to sign-off's parasitics (wire_rc.tcl in this
# folder). Only the project root differs from eco/timing.tcl, and
# procedures.tcl here is a link to the one in eco/. The scripts in eco/ stay
# as they are, since release 1.0.1's round and release 1.1's repair and first
# two rounds are built with them and their stage hashes cover them.

source $::env(SCRIPTS_DIR)/load.tcl

set round_start      [clock seconds]
set timing_directory [file dirname [file normalize [info script]]]
set project_root     [file dirname [file dirname $timing_directory]]
set input_odb        $::env(TIMING_INPUT_ODB)
set state_file       $::env(RESULTS_DIR)/timing.state
set drc_report       $::env(REPORTS_DIR)/timing_route_drc.rpt
set ::env(TIMING_REPORT) $::env(REPORTS_DIR)/timing.rpt

source $project_root/flow/eco/checks.tcl
source $timing_directory/procedures.tcl

file mkdir $::env(REPORTS_DIR) $::env(RESULTS_DIR)
file delete -force $state_file $::env(TIMING_REPORT) $drc_report

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# One session of session.tcl with one corner loaded. Nets that differ from
# those of session_baseline take placement estimates there. Returns the
# figures of that corner: setup WNS, TNS and violating endpoints, then the
# same for hold.
proc session {title task corner input {output ""}} {
  set figures_file $::env(RESULTS_DIR)/timing_figures.txt
  set title "[incr ::session_count]. $title"
  set saved [dict create]
  set settings [dict create \
    CORNERS              $corner \
    TIMING_TASK          $task \
    TIMING_TITLE         $title \
    TIMING_INPUT_ODB     $input \
    TIMING_OUTPUT_ODB    $output \
    TIMING_FIGURES       $figures_file \
    TIMING_PARASITICS    $::session_parasitics \
    TIMING_BASELINE_ODB  $::session_baseline]
  dict for {name value} $settings {
    dict set saved $name [env_var_or_empty $name]
    set ::env($name) $value
  }

  file delete -force $figures_file
  set failed [catch {
    log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::timing_directory/session.tcl >@ stdout 2>@ stderr
  } message]
  dict for {name value} $saved {
    set ::env($name) $value
  }
  if {$failed} {
    error "timing: session '$title' failed: $message"
  }

  if {![file exists $figures_file]} {
    error "timing: session '$title' wrote no figures"
  }
  set channel [open $figures_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != 1 || [llength [lindex $lines 0]] != 7 || [lindex $lines 0 0] ne $corner} {
    error "timing: session '$title' wrote unreadable figures: $lines"
  }
  set figures [lrange [lindex $lines 0] 1 end]
  foreach value $figures {
    if {![string is double -strict $value]} {
      error "timing: session '$title' wrote unreadable figures: $lines"
    }
  }
  if {$output ne "" && ![file exists $output]} {
    error "timing: session '$title' wrote no $output"
  }
  return $figures
}

# extract_parasitics drops the router's patches from the database it reads,
# so it runs in a session of its own on a written copy.
proc extract_spef {odb_file spef_file} {
  set ::env(ECO_EXTRACT_ODB)  $odb_file
  set ::env(ECO_EXTRACT_SPEF) $spef_file
  file delete -force $spef_file
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::project_root/flow/eco/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef_file]} {
    error "timing: extraction wrote no $spef_file"
  }
}

# A detailed route takes 18 to 21 GB here. On a shared machine each routing
# step waits until TIMING_ROUTE_MEMORY GB are available.
proc wait_for_memory {step} {
  if {![env_var_exists_and_non_empty TIMING_ROUTE_MEMORY]} {
    return
  }
  while {1} {
    set channel [open /proc/meminfo]
    set text [read $channel]
    close $channel
    if {![regexp -line {^MemAvailable:\s+(\d+) kB} $text match available]} {
      error "timing: /proc/meminfo gives no MemAvailable"
    }
    set available [expr {$available / 1048576.0}]
    if {$available >= $::env(TIMING_ROUTE_MEMORY)} {
      puts [format "timing: %.1f GB available before %s" $available $step]
      return
    }
    puts [format "timing: %.1f GB available, %s waits for %s GB" $available $step \
      $::env(TIMING_ROUTE_MEMORY)]
    after 60000
  }
}

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------

# Each corner is timed in a session of its own, as sign-off does. With both
# corners loaded, the SDC's port budgets take one reference register for
# both, and on release 1.0's signed-off block FF hold on the lookup inputs
# read 0.8 ps against sign-off's 2.0 (11.7 ps with the SDC read before the
# SPEF, as in the ECO stage). Setup is repaired at the slow corner and hold
# at the fast one. Sign-off names each SPEF after its Liberty corner.
set slow WC
set fast BC
if {[lsort $::env(CORNERS)] ne [lsort [list $slow $fast]]} {
  error "timing: the round expects CORNERS = $slow $fast, not $::env(CORNERS)"
}
set session_parasitics [dict create \
  $slow $::env(TIMING_PARASITICS)/SS.spef \
  $fast $::env(TIMING_PARASITICS)/FF.spef]
dict for {corner spef_file} $session_parasitics {
  if {![file exists $spef_file]} {
    error "timing: no sign-off SPEF $spef_file for corner $corner"
  }
}

set setup_margin $::env(TIMING_SETUP_MARGIN)
set hold_margin  $::env(TIMING_HOLD_MARGIN)
set ::env(TIMING_MODE) flow
if {[env_var_exists_and_non_empty TIMING_CLOCK_TCL]} {
  set clock_tcl $::env(TIMING_CLOCK_TCL)
}

report_line "Timing round on $input_odb"
report_line "Parasitics: $::env(TIMING_PARASITICS) (SS.spef at $slow, FF.spef at $fast)"
report_line "Margins: setup $setup_margin ps, hold $hold_margin ps (ps throughout)"

# ----------------------------------------------------------------------------
# Timing before the round
# ----------------------------------------------------------------------------

set session_count    0
set session_baseline ""
set input_slow [session "Input at SS" report $slow $input_odb]
set input_fast [session "Input at FF" report $fast $input_odb]

set worst [tcl::mathfunc::min [lindex $input_slow 0] [lindex $input_slow 3] \
                              [lindex $input_fast 0] [lindex $input_fast 3]]
if {$worst >= 0} {
  report_line ""
  report_line "Nothing to repair, so the database passes through unchanged."
  set channel [open $state_file w]
  puts $channel clean
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Repair, one corner a session
# ----------------------------------------------------------------------------

set setup_odb $::env(RESULTS_DIR)/timing_1_setup.odb
set hold_odb  $::env(RESULTS_DIR)/timing_2_hold.odb
set check_odb $::env(RESULTS_DIR)/timing_3_check.odb

set session_baseline $input_odb
if {[info exists clock_tcl]} {
  set ::env(TIMING_CLOCK_TCL) $clock_tcl
}
session "Slew and setup repair at SS" setup $slow $input_odb $setup_odb
unset -nocomplain ::env(TIMING_CLOCK_TCL)

session "Hold repair at FF" hold $fast $setup_odb $hold_odb

# Hold buffers are chosen at FF alone, so the slow corner is timed again.
# Should setup fail there, the check session repairs it once more, and hold
# is then timed again at FF.
set check_slow [session "Setup check at SS" check $slow $hold_odb $check_odb]
set check_fast [session "Hold check at FF" report $fast $check_odb]
if {[lindex $check_fast 3] < 0} {
  report_line ""
  report_line "Hold fails at FF after the setup check, so it is repaired once more."
  set again_odb $::env(RESULTS_DIR)/timing_4_hold.odb
  session "Hold repair at FF" hold $fast $check_odb $again_odb
  set check_slow [session "Setup check at SS" report $slow $again_odb]
  set check_odb $again_odb
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

log_cmd read_db $check_odb
set block [ord::get_db_block]

set input_database   [read_input_block $input_odb]
set input_block      [[$input_database getChip] getBlock]
set before_placement [placement_snapshot $input_block]
set before_nets      [net_signatures $input_block]
odb::dbDatabase_destroy $input_database

# Unchanged cells are locked so that only new and resized ones move
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_placement $name]
      && [dict get $before_placement $name] eq [instance_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set padding [env_var_or_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
if {$padding ne ""} {
  set_placement_padding -global -left $padding -right $padding
}

# With too little room beside a new cell, its neighbours are freed as well
if {[catch {log_cmd detailed_placement}]} {
  puts "timing: WARNING placement failed with unchanged cells locked, so they may move too"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked [list]
  log_cmd detailed_placement
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

set after_placement [placement_snapshot $block]
set db          [ord::get_db]
set added       0
set resized     0
set same_layout 0
set moved       0
dict for {name state} $after_placement {
  if {![dict exists $before_placement $name]} {
    incr added
    continue
  }
  set previous [dict get $before_placement $name]
  set master   [lindex $state 0]
  if {[lindex $previous 0] ne $master} {
    incr resized
    if {[layout_name [$db findMaster [lindex $previous 0]]] eq [layout_name [$db findMaster $master]]} {
      incr same_layout
    }
  }
  if {[lrange $previous 1 end] ne [lrange $state 1 end]} {
    incr moved
  }
}
set removed 0
dict for {name state} $before_placement {
  if {![dict exists $after_placement $name]} {
    incr removed
  }
}

set changed       [changed_nets $block $before_nets]
set cleared_wires 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared_wires
  }
}

# Untouched nets split on their own pins
set split_wires 0
foreach {net hit} [split_wire_nets $block] {
  puts "timing: wires of [$net getName] cleared, split at $hit"
  odb::dbWire_destroy [$net getWire]
  incr split_wires
}

report_line ""
report_line "Placement and routing"
report_line [format "  Cells: %d added, %d removed, %d resized (%d of them in the same layout), %d moved" \
  $added $removed $resized $same_layout $moved]
report_line [format "  Nets: %d with changed or moved pins, %d wires cleared for rerouting" \
  [llength $changed] $cleared_wires]
report_line [format "  Wires: %d untouched nets split on their own pins, cleared for rerouting" \
  $split_wires]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Routed nets keep their wires, so a plain global route serves only the
# cleared and new ones and gives them guides. The incremental mode failed on
# a database read back from disk.
wait_for_memory "global route"
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/timing_congestion.rpt

set route_arguments [list -output_drc $drc_report -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

wait_for_memory "detailed route"
log_cmd detailed_route {*}$route_arguments

set violations [count_violations $drc_report]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/timing-failed.odb
  error "timing: detailed routing left $violations violations, listed in $drc_report"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/timing-failed.odb
  error "timing: detailed routing left unrouted nets"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/timing_antennas.log]
report_line [format "  Router: %d violations, %d nets over the antenna ratio" $violations $antenna_nets]

# ----------------------------------------------------------------------------
# Filler and result
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(TIMING_INPUT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF
set spef_file $::env(RESULTS_DIR)/6_1_fill.spef
extract_spef $::env(RESULTS_DIR)/6_1_fill.odb $spef_file
set session_parasitics [dict create $slow $spef_file $fast $spef_file]
set session_baseline   ""
set final_slow [session "Result at SS, extracted" report $slow $::env(RESULTS_DIR)/6_1_fill.odb]
set final_fast [session "Result at FF, extracted" report $fast $::env(RESULTS_DIR)/6_1_fill.odb]

if {[lindex $final_slow 0] < 0 || [lindex $final_fast 3] < 0} {
  puts "timing: WARNING timing still fails after the round"
}
report_line ""
report_line "Run time: [expr {[clock seconds] - $round_start}] s"

set channel [open $state_file w]
puts $channel patched
close $channel
