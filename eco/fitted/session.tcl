# ============================================================================
# session.tcl    One session of the fitted timing round, one corner loaded
# ============================================================================

# The session of eco/session.tcl, with the signal wire resistance and
# capacitance of wire_rc.tcl in this folder for the nets that take placement
# estimates. Only that line and the project root differ.

source $::env(SCRIPTS_DIR)/load.tcl

set session_start    [clock seconds]
set timing_directory [file dirname [file normalize [info script]]]
set project_root     [file dirname [file dirname $timing_directory]]
set task             $::env(TIMING_TASK)
set mode             [expr {[env_var_exists_and_non_empty TIMING_MODE] ? $::env(TIMING_MODE) : "flow"}]

source $project_root/flow/eco/checks.tcl
source $timing_directory/procedures.tcl

if {$task ni {report setup hold check}} {
  error "timing: unknown session task '$task'"
}
if {[env_var_exists_and_non_empty TIMING_FIGURES]} {
  file delete -force $::env(TIMING_FIGURES)
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Slack, start and end of the count worst endpoints of one corner
proc worst_paths {corner side count} {
  set paths [list]
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                      -group_path_count $count -endpoint_path_count 1] {
    lappend paths [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

proc violating_endpoints {corner side} {
  return [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max -0.001 \
                     -group_path_count 1000000 -endpoint_path_count 1]]
}

# One line a corner in the report and in the figures file of the round
proc report_figures {title} {
  report_line ""
  report_line $title
  report_line [format "  %-6s %10s %10s %6s %10s %10s %6s" corner \
    "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
  set lines [list]
  foreach corner $::env(CORNERS) {
    set figures [list $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [violating_endpoints $corner max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] \
      [violating_endpoints $corner min]]
    report_line [format "  %-6s %10.1f %10.1f %6d %10.1f %10.1f %6d" {*}$figures]
    lappend lines $figures
  }
  foreach corner $::env(CORNERS) {
    foreach {side name} {max setup min hold} {
      report_line "  Worst $name endpoints at $corner"
      foreach path [worst_paths $corner $side 5] {
        report_line [format "    %8.1f  %s -> %s" {*}$path]
      }
    }
  }
  if {[env_var_exists_and_non_empty TIMING_FIGURES]} {
    set channel [open $::env(TIMING_FIGURES) w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(TIMING_INPUT_ODB)
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd source $project_root/flow/hooks/wire_rc.tcl
log_cmd source $timing_directory/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Nets that the round has changed so far have no valid SPEF entry, so they
# take placement estimates until the final extraction.
set estimated [list]
if {[env_var_exists_and_non_empty TIMING_BASELINE_ODB]} {
  set baseline   [read_input_block $::env(TIMING_BASELINE_ODB)]
  set signatures [net_signatures [[$baseline getChip] getBlock]]
  odb::dbDatabase_destroy $baseline
  set estimated [changed_nets $block $signatures]
}

# est::estimate_parasitic_net crashes (computeAverageCutResistance) unless
# the estimator has made one full estimate, so all nets are estimated first
# and the SPEF then replaces those that it holds.
proc read_parasitics {} {
  if {[llength $::estimated] > 0} {
    log_cmd estimate_parasitics -placement
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner [dict get $::env(TIMING_PARASITICS) $corner]
  }
  foreach name $::estimated {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "timing: changed net $name is not in the timer's network"
    }
    est::estimate_parasitic_net $net
  }
}

# The flow view leaves scan_en free and times both modes at once, as the ECO
# stage does. func and shift are sign-off's own modes.
proc read_constraints {mode} {
  set ::clock_tree_built 1
  switch $mode {
    flow {
      log_cmd source $::env(FLOW_SDC)
      log_cmd source $::project_root/flow/eco/modes.sdc
    }
    func - shift {
      unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
      log_cmd source $::project_root/constraints/$mode.sdc
    }
    default {
      error "timing: unknown mode '$mode'"
    }
  }
}

# Port budgets count from the register nearest the mean clock arrival, which
# the SDC picks from the arrivals it finds. The SPEF is therefore read first,
# as sign-off does. Read after the SDC, as in the ECO stage, it leaves the
# choice to unannotated clock wires, and the lookup inputs then read 2.2 ps
# more hold slack at FF than sign-off. The SPEF is read again after the SDC,
# because the timer keeps the reduced models made for the SDC's arrival
# queries, which its set_load does not reach. TIMING_SDC_FIRST = 1 keeps the
# ECO stage's order for comparison.
if {[env_var_equals TIMING_SDC_FIRST 1]} {
  read_constraints $mode
  read_parasitics
  set order "SDC first"
} else {
  read_parasitics
  read_constraints $mode
  read_parasitics
  set order "SPEF first"
}

set parasitics_note "[file tail [dict get $::env(TIMING_PARASITICS) [lindex $::env(CORNERS) 0]]], $order"
if {[llength $estimated] > 0} {
  append parasitics_note ", [llength $estimated] changed nets from placement"
}

# Outputs that drive nothing (dummy clock loads, spare adder outputs) are
# never annotated. Any other driver without parasitics means that the SPEF
# is not of this database or that a changed net was missed.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach pin [unannotated_drivers $annotation] {
  set term [$block findITerm $pin]
  if {$term eq "NULL"} {
    set term [$block findBTerm $pin]
  }
  if {$term eq "NULL"} {
    error "timing: unannotated driver $pin is not in the database"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "timing: loaded driver $pin has no parasitics"
    incr missing
  }
}
if {$missing > 0} {
  error "timing: $missing loaded drivers have no parasitics"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin [env_var_or_empty TIMING_SETUP_MARGIN]
set hold_margin  [env_var_or_empty TIMING_HOLD_MARGIN]

if {$task ne "report"} {
  log_cmd remove_fillers
}

if {$task eq "setup"} {
  if {[env_var_exists_and_non_empty TIMING_CLOCK_TCL]} {
    log_cmd source $::env(TIMING_CLOCK_TCL)
  }

  # Slew on the extracted wires went past Liberty's 320 ps on a few nets that
  # placement had buffered, so drivers are repaired with a margin first
  repair design -slew_margin 10 -verbose
  repair -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

if {$task eq "hold"} {
  repair -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
}

# Buffer removal is left out here, because the buffers on the shortest paths
# are those that the hold session has just added.
if {$task eq "check" && [sta::worst_slack -max] < 0} {
  puts "timing: setup fails after hold repair, so it is repaired once more"
  repair -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}

if {$task ne "report"} {
  log_cmd write_db $::env(TIMING_OUTPUT_ODB)
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_figures "$::env(TIMING_TITLE) ($mode mode, [file tail $::env(TIMING_INPUT_ODB)],\
  $parasitics_note)"

# The worst hold path from the ports named, in full in the log
if {[env_var_exists_and_non_empty TIMING_DETAIL_FROM]} {
  foreach corner $::env(CORNERS) {
    set path_end [lindex [find_timing_paths -path_delay min -scenes $corner \
                            -from [get_ports $::env(TIMING_DETAIL_FROM)]] 0]
    report_line [format "  Worst hold from %s at %s: %.1f ps, %s -> %s" \
      $::env(TIMING_DETAIL_FROM) $corner [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    report_checks -path_delay min -scenes $corner -from [get_ports $::env(TIMING_DETAIL_FROM)] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

report_line "  Session time: [expr {[clock seconds] - $session_start}] s"
