source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# DESIGN

# The global-route stage's database: the spine nets carry the rule, have no
# wires and have new guides on the rule's layers.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPINE_GROUTE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spine_nets.tcl]
source [file join [file dirname [info script]] spine_figures.tcl]
source $::env(SPINE_ROUTER_STEPS)

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set spine [dict get [spine_find $block $::env(CLOCK_SPINE_CELL)] spine]
set layer_range "[lindex $::env(SPINE_LAYERS) 0]-[lindex $::env(SPINE_LAYERS) end]"
spine_keep_layers $spine $layer_range
set report [open $::env(REPORTS_DIR)/6_0_spine.rpt w]

# DETAILED ROUTE

# Antennas are cured by metal alone, so that no cell is added. Filler and
# tap cells stay where they are.
set opens [spine_detailed_route $::env(REPORTS_DIR)/6_0_spine_drc.rpt]
puts $report "WIRING: $opens opens or dead ends"

# RESULTS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_spine.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_spine.spef
}
spine_figures $report $block $spine "release 1.2, extracted"

# CHANGES AGAINST RELEASE 1.1

# Cells are compared by master, place, orientation and status, and nets by
# a digest of their wires, with the state that the global-route stage wrote
# from the released database.
proc text_digest {text} {
  return "[zlib crc32 $text]-[zlib adler32 $text]-[string length $text]"
}
proc net_wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  set text {}
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      append text "[[$shape getTechVia] getName] [$shape xMin] [$shape yMin];"
    } else {
      append text "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
    }
  }
  return [text_digest $text]
}

set cells_before [dict create]
set wires_before [dict create]
set state [open $::env(SPINE_STATE)]
while {[gets $state line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cell"} {
    dict set cells_before [lindex $fields 1] [lrange $fields 2 end]
  } else {
    dict set wires_before [lindex $fields 1] [lindex $fields 2]
  }
}
close $state

set changed_cells {}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  set now [list [[$inst getMaster] getName] [join [$inst getLocation] { }] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name]} {
    lappend changed_cells "added $name [lindex $now 0]"
  } elseif {$now ne [dict get $cells_before $name]} {
    lappend changed_cells "changed $name: [dict get $cells_before $name] to $now"
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $seen $name]} {
    lappend changed_cells "removed $name [lindex $cell 0]"
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [net_wire_digest $net]} {
    lappend rerouted $name
  }
}
set neighbours [lmap name $rerouted {expr {$name in $spine ? [continue] : $name}}]

puts $report [format "changes: %d cells changed, %d nets rerouted (%d spine, %d others)" \
  [llength $changed_cells] [llength $rerouted] [expr {[llength $rerouted] - [llength $neighbours]}] [llength $neighbours]]
puts $report "CHANGED CELLS"
foreach line $changed_cells {
  puts $report "  $line"
}
puts $report "REROUTED NETS OTHER THAN THE SPINE"
foreach name [lsort $neighbours] {
  puts $report "  $name"
}
close $report
puts [format "spine: %d cells changed, %d nets rerouted (%d others), %d wiring faults" \
  [llength $changed_cells] [llength $rerouted] [llength $neighbours] $opens]
if {[llength $changed_cells]} {
  error "spine: the metal-only ECO changed [llength $changed_cells] cells; see 6_0_spine.rpt"
}
