# ============================================================================
# stitch_chains.tcl    Stitch eight scan chains by placement
# ============================================================================

package require json::write

set block        [ord::get_db_block]
set db           [ord::get_db]
set buffer       [$db findMaster BUFx2_ASAP7_75t_L]
set core_chains  7
set axi_chain    7
set chain_limit  1000
set column_width [expr {5.0 * [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

proc flop_names {clock} {
    set names {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
    return $names
}

set core_names [flop_names clk]
set axi_names  [flop_names axi_clk]

set core_flops {}
set axi_flops  {}
set stray      {}
foreach instance [$block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} {
        continue
    }
    set name     [$instance getName]
    set on_core  [dict exists $core_names $name]
    set on_axi   [dict exists $axi_names $name]
    set box      [$instance getBBox]
    set position [list $instance [expr {([$box xMin] + [$box xMax]) / 2}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$on_core && !$on_axi} {
        lappend core_flops $position
    } elseif {$on_axi && !$on_core} {
        lappend axi_flops $position
    } else {
        lappend stray $name
    }
}

if {[llength $stray]} {
    utl::error FLW 911 "scan stitch: [llength $stray] scan flops are not clocked by exactly one of clk and axi_clk: [lrange $stray 0 9]"
}
if {[llength $core_flops] > $core_chains * $chain_limit} {
    utl::error FLW 912 "scan stitch: [llength $core_flops] clk flops exceed $core_chains chains of $chain_limit"
}
if {[llength $axi_flops] > $chain_limit} {
    utl::error FLW 913 "scan stitch: [llength $axi_flops] axi_clk flops exceed one chain of $chain_limit"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# West to east in narrow columns, up one column and down the next
proc serpentine {flops column_width} {
    set keyed {}
    foreach flop $flops {
        lassign $flop instance x y
        set column [expr {int($x / $column_width)}]
        set rank   [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $x $instance]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return 0
}

# The clk flops are cut into bands of equal count from south to north, and
# each band goes to the scan input that lies at the same height.
set by_height [lsort -integer -index 2 $core_flops]
set band_size [expr {([llength $by_height] + $core_chains - 1) / $core_chains}]
set inputs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend inputs [list $chain [port_y "scan_in\[$chain\]"]]
}
set chains {}
set band 0
foreach input [lsort -integer -index 1 [lsort -integer -index 0 $inputs]] {
    set first [expr {$band * $band_size}]
    set last  [expr {$first + $band_size - 1}]
    dict set chains [lindex $input 0] [serpentine [lrange $by_height $first $last] $column_width]
    incr band
}
dict set chains $axi_chain [serpentine $axi_flops $column_width]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A new buffer starts at its port, moved inside the core, or at its flop
# where the port has no pin yet. Detailed placement legalizes it.
proc place_near {instance bterm flop} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set margin [$block getDbUnitsPerMicron]
    set box    [$flop getBBox]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
    }
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $margin)}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Drives the first flop's SI from the scan input through a buffer of its own
proc connect_input {chain flop buffer} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set input [$bterm getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_input_port_$chain"]
        $bterm connect $input
    }
    set stage  [odb::dbInst_create $block $buffer "scan_input_buffer_$chain"]
    set linked [odb::dbNet_create $block "scan_input_$chain"]
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $linked
    [$flop findITerm SI] connect $linked
    place_near $stage $bterm $flop
}

# The RTL ties scan_out low. The port leaves that net, and the tie cells and
# port buffers that drove only the port are removed.
proc connect_output {chain flop buffer} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old   [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old $chain
    }

    set output [odb::dbNet_create $block "scan_output_$chain"]
    $bterm connect $output
    set data  [output_net [$flop findITerm QN] "scan_last_$chain"]
    set stage [odb::dbInst_create $block $buffer "scan_output_buffer_$chain"]
    [$stage findITerm A] connect $data
    [$stage findITerm Y] connect $output
    place_near $stage $bterm $flop
}

proc remove_dead_net {net chain} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
            utl::error FLW 914 "scan stitch: scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie"
        }
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead_net $input $chain
        }
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set records {}
dict for {chain flops} $chains {
    if {![llength $flops]} {
        utl::error FLW 915 "scan stitch: chain $chain has no flops"
    }

    connect_input $chain [lindex $flops 0] $buffer
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops [expr {$index - 1}]]
        set link     [output_net [$previous findITerm QN] "scan_link_${chain}_$index"]
        [[lindex $flops $index] findITerm SI] connect $link
    }
    connect_output $chain [lindex $flops end] $buffer

    set names {}
    foreach flop $flops {
        lappend names [json::write string [$flop getName]]
    }
    set clock [expr {$chain == $axi_chain ? "axi_clk" : "clk"}]
    lappend records [json::write object \
        chain    $chain \
        clock    [json::write string $clock] \
        scan_in  [json::write string "scan_in\[$chain\]"] \
        scan_out [json::write string "scan_out\[$chain\]"] \
        length   [llength $flops] \
        flops    [json::write array {*}$names]]
    utl::info FLW 916 "scan stitch: chain $chain on $clock, [llength $flops] flops"
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file [json::write object chains [json::write array {*}$records]]
close $chain_file
utl::info FLW 917 "scan stitch: chain list in $::env(SCAN_CHAIN_FILE)"
