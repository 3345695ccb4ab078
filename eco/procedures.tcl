# ============================================================================
# procedures.tcl    Procedures shared by the timing round's sessions
# ============================================================================

# The layout, net and repair procedures are those of the ECO stage
# (flow/eco/eco.tcl), copied so that the stage itself stays unchanged.

proc report_line {text} {
  puts $text
  set channel [open $::env(TIMING_REPORT) a]
  puts $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Repair on a database read back from disk
# ----------------------------------------------------------------------------

# On a routed block repair_timing takes the parasitics of the nets it changes
# from incremental global routes, which a database read back from disk does
# not hold (RSZ-0074, GRT-0703, or a crash in addDirtyNet). The routed check
# is hidden during the repair, so changed nets get placement estimates and
# every other net keeps the SPEF.
proc repair {args} {
  set command repair_timing
  if {[lindex $args 0] eq "design"} {
    set command repair_design
    set args    [lrange $args 1 end]
  }
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  set failed [catch {log_cmd $command {*}$args} message]
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  if {$failed} {
    error $message
  }
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Filler and decap cells are left out, because the round takes them off
# before repair and places them again at the end.
proc placement_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set snapshot [$inst getName] [instance_state $inst]
    }
  }
  return $snapshot
}

# Masters with the same outline, pins and metal obstructions share one name
# here, so that a threshold voltage swap leaves the wiring untouched. The
# flavours differ only in their implant layers.
proc layout_name {master} {
  set name [$master getName]
  if {[dict exists $::layout_names $name]} {
    return [dict get $::layout_names $name]
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  if {![dict exists $::layout_owners $shapes]} {
    dict set ::layout_owners $shapes $name
  }
  dict set ::layout_names $name [dict get $::layout_owners $shapes]
  return [dict get $::layout_names $name]
}
set layout_names  [dict create]
set layout_owners [dict create]

# Each net's pins with their cell layout, place and orientation
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [layout_name [$inst getMaster]]\
        [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets of block that are new or whose pins differ from those in the
# round's input
proc changed_nets {block input_signatures} {
  set changed [list]
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $input_signatures $name] || [dict get $input_signatures $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# The round's input is read into a database of its own beside the one
# under repair.
proc read_input_block {odb_file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $odb_file
  return $database
}

# ----------------------------------------------------------------------------
# Wires split on their own pins
# ----------------------------------------------------------------------------

# Nets whose wire has a point on one of its own pin shapes either on a gcell
# line or in another gcell than an earlier point on that shape. The router's
# planar access pieces are tied to their access point only in its own memory,
# so once read back from the database such a piece can leave a worker that
# owns the wire end on the pin but not the access point (DRT-1231).
proc split_wire_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    error "timing: the database has no gcell grid, so split wires cannot be found"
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
