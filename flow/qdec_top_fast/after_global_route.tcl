source [file join [file dirname [info script]] .. common slvt.tcl]
source [file join [file dirname [info script]] .. qdec_top after_global_route.tcl]
