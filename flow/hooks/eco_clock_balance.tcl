# ============================================================================
# eco_clock_balance.tcl    axi_clk root delay trimmed on extracted wires
# ============================================================================

# The clock tree stage chose the axi_clk root buffers on placement estimates.
# With the sign-off parasitics read, root buffers are taken off, nearest the
# port first, while that brings the mean register arrival of axi_clk nearer to
# that of clk. On the first routed block the two means differed by 2 ps and no
# buffer came off.

proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clocked register found on $clock"
  }
  return [expr {$total / $count}]
}

set block     [ord::get_db_block]
set port_net  [[$block findBTerm axi_clk] getNet]
set ::clock_balance_changed 0

while {1} {
  set difference [expr {[mean_clock_arrival axi_clk] - [mean_clock_arrival clk]}]

  # The root buffer that the port drives
  set first NULL
  foreach iterm [$port_net getITerms] {
    if {[string match axi_clk_delay_* [[$iterm getInst] getName]]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq "NULL"} {
    puts [format "eco: axi_clk minus clk %.1f ps, no root buffer left" $difference]
    break
  }
  set name  [$first getName]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
                 - [get_property [get_pins $name/A] arrival_max_rise]}]
  puts [format "eco: axi_clk minus clk %.1f ps, %s adds %.1f ps" $difference $name $delay]
  if {abs($difference - $delay) >= abs($difference)} {
    break
  }

  set output_net [[$first findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $first} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  foreach net [list $port_net $output_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output_net
  incr ::clock_balance_changed
}
puts "eco: $::clock_balance_changed axi_clk root buffers taken off"
