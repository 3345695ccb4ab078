# ============================================================================
# pdn.tcl    Power grid of atikokan_cat, M1 rails to M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry power only, and the M9 straps are the block's supply pins.
# The IR run feeds them from bumps of 16 um on a 50 um pitch for each rail
# (VDD at 25 + 50i um, VSS at 50 + 50i um in x and y), which floorplan.py
# turns into feed points on the M9 straps under each pad. At a 10.8 um strap
# pitch every pad covers a strap of its own rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018                -pitch  0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                -pitch  0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.700
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 2.700

# pdngen's own arrays put V6 cuts 34 nm apart, under the deck's 45 nm, and its
# V8 arrays break the GDS wire check, so both cut pitches are given here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each SRAM takes its supply on M4 stripes across its width. M5 straps over
# the macro reach every stripe and meet the core M6 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
