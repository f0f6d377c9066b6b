source [file join [file dirname [info script]] .. common slvt.tcl]
source [file join [file dirname [info script]] .. common after_global_route.tcl]
