# ============================================================================
# post_cts.tcl    SRAM clocks on the register tree, timing repair
# ============================================================================

# Port budgets count from the mean register arrival, so the SDC is read again
# with propagated clocks. SDC_FILE is unset by the time this hook runs.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

set block         [ord::get_db_block]
set clock_buffer  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Mean slow-corner clock arrival at the registers of one clock
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no clocked register found on $clock"
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the pin, so that the long
# stub from the tree sees one buffer input and the pin sees a sharp edge. The
# buffer is fed from the net one level above the nearest register leaf that the
# root feeds through buffers alone (never behind a clock gate). On the leaf
# itself the stub put the SRAMs about 60 ps after the registers, and higher up
# the stubs slowed whole subtrees.
proc buffered_from {net root_name} {
  while {[$net getName] ne $root_name} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set register_latency [mean_register_latency clk]
puts [format "clk register latency, mean at the slow corner: %.1f ps" $register_latency]

set index 0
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
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # A clock gate has a CLK pin too, and one on a high net of the tree
    # would hang the SRAM there, about 90 ps ahead of the registers.
    set has_register 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isCore] && ![string match ICG* [$master getName]]} {
        set has_register 1
        break
      }
    }
    if {!$has_register || ![buffered_from $net $root_name]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net      $net
    }
  }
  if {$best_net eq "NULL"} {
    error "no leaf net of $root_name found for $inst_name"
  }

  set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$index]
  set net    [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set parent [[[[$best_net getFirstOutput] getInst] findITerm A] getNet]
  [$buffer findITerm A] connect $parent

  # Beside the pin, in the channel that the pin faces
  set box    [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  $buffer setLocation [expr {$pin_x < $center ? $pin_x - 4000 : $pin_x + 1000}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index

  estimate_parasitics -placement
  puts [format "%-32s on %-34s %6.1f um  %6.1f ps" $inst_name [$parent getName] \
    [expr {$best_distance / 1000.0}] [get_property [get_pins $inst_name/clk] arrival_max_rise]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Balance of axi_clk to clk
# ----------------------------------------------------------------------------

# Every axi_clk edge falls on a clk edge, and paths between the two clocks are
# timed in one cycle of clk. The axi_clk tree is shorter, so buffers are added
# at its root until its registers' mean arrival reaches that of clk.
estimate_parasitics -placement
set register_latency [mean_register_latency clk]
set axi_port [$block findBTerm axi_clk]
set axi_box  [[lindex [$axi_port getBPins] 0] getBBox]
set port_x   [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]
set port_y   [expr {[$axi_box yMin] - 3000}]
for {set stage 0} {$stage < 8} {incr stage} {
  set axi_latency [mean_register_latency axi_clk]
  puts [format "axi_clk mean %.1f ps, clk mean %.1f ps, %d root buffers" $axi_latency $register_latency $stage]
  if {$axi_latency >= $register_latency - 10.0} {
    break
  }
  set root_net [$axi_port getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$root_net getName] \
    -location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0}]] \
    -buffer_name axi_clk_delay_$stage -net_name axi_clk_delayed_$stage
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan restitch_chains.tcl]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing_helper -setup

# The kit's delay cells are freed for the hold repair alone. They fall under
# the platform's *xp* pattern, which setup repair and routing keep.
unset_dont_use HB*xp67_ASAP7_75t_L
repair_timing_helper -hold
set_dont_use HB*xp67_ASAP7_75t_L
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
