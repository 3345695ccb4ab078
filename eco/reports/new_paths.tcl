# ============================================================================
# new_paths.tcl    Worst slack of the paths that the patch added
# ============================================================================

# A report session of the timing round (one corner, sign-off's SPEF read
# ahead of the SDC), followed by the worst path of each group below.
set ::env(TIMING_TASK) report
source [file dirname [file dirname [file normalize [info script]]]]/session.tcl

set corner [lindex $::env(CORNERS) 0]

# ----------------------------------------------------------------------------
# Cells of the patch
# ----------------------------------------------------------------------------

set flops [list]
set gates [list]
set channel [open $::env(NEW_PATHS_CELLS)]
foreach name [split [read $channel] \n] {
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new_paths: $name is not in [file tail $::env(TIMING_INPUT_ODB)]"
  }
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "new_paths: the timer finds [llength $cell] cells for $name"
  }
  if {[[$inst getMaster] isSequential]} {
    lappend flops $cell
  } else {
    lappend gates $cell
  }
}
close $channel
if {[llength $flops] == 0 || [llength $gates] == 0} {
  error "new_paths: [llength $flops] flops and [llength $gates] gates in $::env(NEW_PATHS_CELLS)"
}

set gate_outputs [get_pins -of_objects $gates -filter "direction == output"]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_line ""
report_line "Paths of the patch at $corner: [llength $flops] new flops, [llength $gates] new gates"
report_line [format "  %-26s %-6s %9s  %s" group check "slack ps" "start -> end"]

foreach {group selection} [list \
    "into new flops"          [list -to $flops] \
    "out of new flops"        [list -from $flops] \
    "through new gates"       [list -through $gate_outputs]] {
  foreach {side check} {max setup min hold} {
    set path_end [lindex [find_timing_paths -path_delay $side -scenes $corner {*}$selection \
                            -sort_by_slack -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "new_paths: no $check path $group at $corner"
    }
    report_line [format "  %-26s %-6s %9.1f  %s -> %s" $group $check \
      [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
