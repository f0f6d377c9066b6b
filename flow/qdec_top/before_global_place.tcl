# PORT BUFFERS

# The flow would buffer the ports after this hook, and its buffers would join
# no region, so the placer would put them in the south strip. They are made
# here instead and join the region of their port's edge. dont_touch keeps
# them through the placer's removal of buffers, and is taken off after it.
set block [ord::get_db_block]
set die [$block getDieArea]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

set groups [dict create]
foreach region [$block getRegions] {
  dict set groups [$region getName] [lindex [$region getGroups] 0]
}
set ::port_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lappend ::port_buffers [$inst getName]
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -stride 2 -index 1 -integer [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]] 0]
      if {[dict exists $groups $edge]} {
        [dict get $groups $edge] addInst $inst
      }
    }
  }
}
puts "port buffers: [llength $::port_buffers] added to the edge regions"

source [file join [file dirname [info script]] test_nets.tcl]
