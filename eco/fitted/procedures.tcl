../procedures.tcl