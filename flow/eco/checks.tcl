# ============================================================================
# checks.tcl    Report readers of the ECO round
# ============================================================================

# Router violations listed in a DRC report of detailed_route
proc count_violations {drc_file} {
  if {![file exists $drc_file]} {
    error "eco: detailed_route wrote no $drc_file"
  }
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^\s*violation type:} $text]
}

# Driver pins named by report_parasitic_annotation -report_unannotated
proc unannotated_drivers {report} {
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $report match count listed]} {
    error "eco: unreadable parasitic annotation report: $report"
  }
  if {[llength $listed] != $count} {
    error "eco: annotation report counts $count drivers and lists [llength $listed]"
  }
  return $listed
}
