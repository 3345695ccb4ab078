# ============================================================================
# post_synth.tcl    Hook after the synthesized netlist is loaded
# ============================================================================

source [file join [file dirname [info script]] .. scan swap_flops.tcl]
