# ============================================================================
# swap_flops.tcl    Replace every DFFHQN flop by its SDFH twin
# ============================================================================

# The pin lists differ (SE and SI), so dbInst::swapMaster refuses the change.
# Each flop is rebuilt under its own name with D, CLK and QN on the old nets.

set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan swap: the design has no scan_en port"
}

set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

set flops      {}
set unscanned  {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
        lappend flops [list $instance SDFHx${size}_ASAP7_75t_${flavour}]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend unscanned "[$instance getName] ($master)"
    }
}

if {[llength $unscanned]} {
    utl::error FLW 902 "scan swap: [llength $unscanned] sequential cells have no SDFH twin: [lrange $unscanned 0 9]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

foreach entry $flops {
    lassign $entry old_instance scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "scan swap: $scan_name is not in the libraries"
    }

    set name  [$old_instance getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$old_instance findITerm $pin] getNet]
    }
    $old_instance rename "${name}_unscanned"

    set scan_instance [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_instance findITerm $pin] connect $net
        }
    }
    [$scan_instance findITerm SE] connect $enable_net
    odb::dbInst_destroy $old_instance
}

utl::info FLW 904 "scan swap: [llength $flops] flops replaced by SDFH, SE on scan_en"
