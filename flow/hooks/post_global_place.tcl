# ============================================================================
# post_global_place.tcl    Hook after global placement
# ============================================================================

source [file join [file dirname [info script]] .. scan stitch_chains.tcl]
