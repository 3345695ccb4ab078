# ============================================================================
# post_cts.tcl    SRAM clocks on the register tree, timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net whose driver is closest to the pin,
# among the leaves of the net it was taken from.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best_net      NULL
  set best_distance 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set has_register 0
    set driver       NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isCore]} {
        set has_register 1
      }
    }
    if {!$has_register || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net      $net
    }
  }
  $pin connect $best_net
  puts [format "%-40s on %-40s %6.1f um" $inst_name [$best_net getName] \
    [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the SDC is read again
# with propagated clocks. SDC_FILE is unset by the time this hook runs.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency at the crossing registers
# ----------------------------------------------------------------------------

foreach clock {clk axi_clk} {
  report_clock_skew -clock $clock
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
