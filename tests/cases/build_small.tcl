# ============================================================================
# build_small.tcl    Small placed database from a hand-made netlist
# ============================================================================

set kit $::env(SMALL_KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog $::env(SMALL_NETLIST)
link_design $::env(SMALL_TOP)

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

set utilization $::env(SMALL_UTILIZATION)
set aspect      $::env(SMALL_ASPECT)

set block [ord::get_db_block]
set area  0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}

# Rows of 270 and sites of 54 database units. The row count is the one that
# brings the core nearest to the utilization with the die wider than the core.
set best 1.0
for {set count 4} {$count <= 40} {incr count} {
    set height [expr {$count * 270}]
    set width  [expr {max(1, round($area / $utilization / $height / 54.0)) * 54}]
    set miss   [expr {abs($area / double($height * $width) - $utilization)}]
    set die_y  [expr {$height + 2 * 540}]
    set die_x  [expr {round($aspect * $die_y / 2.0) * 2}]
    if {$die_x >= $width && $miss < $best} {
        lassign [list $miss $count $height $width $die_x $die_y] \
            best rows core_height core_width die_width die_height
    }
}
if {$best > 0.004} {
    error "no row count gives a utilization of $utilization"
}
set margin_x [expr {($die_width - $core_width) / 108 * 54}]

proc microns {value} {
    return [expr {$value / 1000.0}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin_x] 0.54 [microns [expr {$margin_x + $core_width}]] \
                     [microns [expr {540 + $core_height}]]]
source $kit/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Cells row by row
# ----------------------------------------------------------------------------

set x   $margin_x
set row 0
foreach instance [$block getInsts] {
    set width [[$instance getMaster] getWidth]
    if {$x + $width > $margin_x + $core_width} {
        set x $margin_x
        incr row
    }
    if {$row >= $rows} {
        error "the cells do not fit the rows"
    }
    $instance setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $instance setLocation $x [expr {540 + $row * 270}]
    $instance setPlacementStatus PLACED
    set x [expr {$x + $width}]
}

write_db $::env(SMALL_ODB)
