# ============================================================================
# route.tcl    Routing of the patched nets in the start layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PATCH_CHECKS_TCL)

set route_start [clock seconds]
set drc_report  $::env(REPORTS_DIR)/patch_route_drc.rpt
set report_file $::env(REPORTS_DIR)/patch_route.rpt
file mkdir $::env(REPORTS_DIR)
file delete -force $drc_report $report_file

proc report_line {text} {
  puts $text
  set channel [open $::report_file a]
  puts $channel $text
  close $channel
}

# Nets whose wire has a point on one of its own pin shapes either on a gcell
# line or in another gcell than an earlier point on that shape. The router's
# planar access pieces are tied to their access point only in its own memory,
# so once read back from the database such a piece can leave a worker that
# owns the wire end on the pin but not the access point (DRT-1231).
proc split_wire_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    error "eco: the database has no gcell grid, so split wires cannot be found"
  }
  set grid_x  [$grid getGridX]
  set grid_y  [$grid getGridY]
  set step_x  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y  [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x $grid_x { dict set lines_x $x 1 }
  foreach y $grid_y { dict set lines_y $y 1 }

  set found   [list]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    # Pin shapes on routing layers
    set shapes [dict create]
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING"} {
          dict lappend shapes [$layer getName] \
            [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$iterm getName]]
        }
      }
    }
    if {[dict size $shapes] == 0} {
      continue
    }

    # Wire points on those shapes
    $decoder begin $wire
    set layer ""
    set cells [dict create]
    set hit   ""
    while {$hit eq ""} {
      set operation [$decoder next]
      if {$operation == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$operation == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$operation == $odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
      } elseif {$operation in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
                && [dict exists $shapes $layer]} {
        lassign [$decoder getPoint] x y
        set index 0
        foreach shape [dict get $shapes $layer] {
          lassign $shape x_min y_min x_max y_max pin
          if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            set cell [list [expr {$x / $step_x}] [expr {$y / $step_y}]]
            if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
              set hit "$pin $layer ($x, $y) on a gcell line"
            } elseif {[dict exists $cells $layer $index]
                      && [dict get $cells $layer $index] ne $cell} {
              set hit "$pin $layer ($x, $y) across a gcell line"
            } else {
              dict set cells $layer $index $cell
            }
          }
          incr index
        }
      }
    }
    if {$hit ne ""} {
      lappend found $net $hit
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(PATCH_ROUTE_ODB)
set block [ord::get_db_block]

# Untouched nets split on their own pins
set split_wires 0
foreach {net hit} [split_wire_nets $block] {
  puts "patch: wires of [$net getName] cleared, split at $hit"
  odb::dbWire_destroy [$net getWire]
  incr split_wires
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
report_line "Routing of the patch on $::env(PATCH_ROUTE_ODB)"
report_line "Nets without wires: $unrouted, of them $split_wires split on their own pins"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Routed nets keep their wires, so the global route gives guides to the nets
# without wires alone. Its incremental mode needs the guides of the session
# that routed the block, which a database read from disk does not hold.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/patch_congestion.rpt

set route_arguments [list -output_drc $drc_report -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

log_cmd detailed_route {*}$route_arguments

set violations [count_violations $drc_report]
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/patch-route-failed.odb
  error "patch: detailed routing left $violations violations, listed in $drc_report"
}
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/patch-route-failed.odb
  error "patch: detailed routing left unrouted nets"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log]
report_line "Router: $violations violations, $antenna_nets nets over the antenna ratio"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(PATCH_ROUTE_OUT)
report_line "Run time: [expr {[clock seconds] - $route_start}] s"
