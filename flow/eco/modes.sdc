# ============================================================================
# modes.sdc    ECO view of the func and shift modes together
# ============================================================================

# The flow leaves scan_en free, so one session sees the paths of both
# sign-off modes. Sign-off holds scan_en constant in each of them.
set_false_path -from [get_ports scan_en]

# Shift runs at 10 ns, so scan inputs keep only their hold checks here
set_false_path -setup -to [get_pins */SI]
