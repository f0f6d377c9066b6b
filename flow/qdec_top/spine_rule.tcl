# SPINE RULE

# The fast top routes its clock spine on release 1.2's rule from the first
# global route. The spine nets keep to the rule's layers. The delay buffers'
# stubs at the strip feeds take the rule's spacing on their own low layers,
# because a stub of about a micron would need a via stack to M6 that is
# longer than the stub itself.
source [file join [file dirname [info script]] spine_nets.tcl]
source $::env(SPINE_ROUTER_STEPS)

set ::spine_found [spine_find [ord::get_db_block] $::env(CLOCK_SPINE_CELL)]
set spine [dict get $::spine_found spine]
set stubs [dict get $::spine_found passed]

set widths {}
set spacings {}
foreach entry [spine_rule $::env(TECH_LEF) $::env(SPINE_RULE_LAYERS) $::env(SPINE_RULE)] {
  lassign $entry layer min_width width min_spacing spacing
  lappend widths $layer $width
  lappend spacings $layer $spacing
  puts [format "spine rule: %s width %.3f um, spacing %.3f um" $layer $width $spacing]
}
create_ndr -name SPINE_NDR -width $widths -spacing $spacings

foreach name [concat $spine $stubs] {
  assign_ndr -ndr SPINE_NDR -net $name
}
spine_keep_layers $spine "[lindex $::env(SPINE_LAYERS) 0]-[lindex $::env(SPINE_LAYERS) end]"
puts "spine rule: [llength $spine] spine nets on $::env(SPINE_LAYERS), [llength $stubs] stubs on their own layers"
