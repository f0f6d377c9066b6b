# SPINE RULE

source [file join [file dirname [info script]] .. qdec_top spine_rule.tcl]

# WIRE CAPACITANCE

source [file join [file dirname [info script]] wire_parasitics.tcl]
