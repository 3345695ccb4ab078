# ============================================================================
# route_antennas.tcl    Antenna repair after global routing
# ============================================================================

repair_antennas -iterations 5 -ratio_margin 30
check_antennas
