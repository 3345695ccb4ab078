# ============================================================================
# pdn_layer_rc.tcl    M8 and M9 resistance for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and analyze_power_grid stops
# with PSM-0021 on the mesh there. Values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
