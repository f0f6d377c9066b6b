source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# DESIGN

# The released routed top of release 1.1 with its extracted parasitics.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPINE_DESIGN)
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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPINE_PARASITICS)
}

set found [spine_find $block $::env(CLOCK_SPINE_CELL)]
set spine [dict get $found spine]
set report [open $::env(REPORTS_DIR)/6_0_spine_groute.rpt w]
puts $report "SPINE: [llength $spine] nets, [llength [dict get $found tiles]] tile clock pins, feeds [join [dict get $found feeds] { }]"
puts $report "  [join $spine { }]"
puts $report "PASSED ON THE WAY, default rule: [join [dict get $found passed] { }]"
spine_figures $report $block $spine "release 1.1, extracted"

# STATE OF THE RELEASED TOP

# Cells and wires are written down, so that the routing stage can tell
# what changed: every cell's master, place and orientation, and a digest of
# every net's wires and of its global-route guides.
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
proc net_guide_digest {net} {
  set text {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    append text "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax];"
  }
  return [text_digest $text]
}

set state [open $::env(RESULTS_DIR)/spine_start.tsv w]
foreach inst [$block getInsts] {
  puts $state "cell\t[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] { }]\t[$inst getOrient]\t[$inst getPlacementStatus]"
}
set guides_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  puts $state "wire\t[$net getName]\t[net_wire_digest $net]"
  dict set guides_before [$net getName] [net_guide_digest $net]
}
close $state

# RULE

set rule [spine_rule $::env(TECH_LEF) $::env(SPINE_LAYERS) $::env(SPINE_RULE)]
set widths {}
set spacings {}
puts $report "RULE SPINE_NDR, from $::env(TECH_LEF)"
foreach entry $rule {
  lassign $entry layer min_width width min_spacing spacing
  lappend widths $layer $width
  lappend spacings $layer $spacing
  puts $report [format "  %s: width %.3f um (minimum %.3f), spacing %.3f um (minimum %.3f)" $layer $width $min_width $spacing $min_spacing]
}
create_ndr -name SPINE_NDR -width $widths -spacing $spacings
set layer_range "[lindex $::env(SPINE_LAYERS) 0]-[lindex $::env(SPINE_LAYERS) end]"

# GLOBAL ROUTE

# The spine nets lose their wires and take the rule and the upper layers;
# the incremental global route then routes them anew and moves neighbours
# only where the wider wires take their room.
global_route -start_incremental
estimate_parasitics -global_routing
spine_figures $report $block $spine "release 1.1, global route estimate"
foreach name $spine {
  set net [$block findNet $name]
  assign_ndr -ndr SPINE_NDR -net $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
spine_keep_layers $spine $layer_range
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_spine_congestion.rpt

set moved {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {$name ni $spine && [dict exists $guides_before $name] && [dict get $guides_before $name] ne [net_guide_digest $net]} {
    lappend moved $name
  }
}
puts $report "GLOBAL ROUTE: [llength $moved] other nets took new guides"
foreach name [lsort $moved] {
  puts $report "  $name"
}
puts $report "SPINE GUIDES"
foreach name $spine {
  set layers [dict create]
  foreach guide [[$block findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts $report "  $name: [join [lmap {layer count} $layers {format %s=%d $layer $count}] { }]"
}

# The detailed route may have to move the wires that lie where the spine's
# guides now run, on the guide's layer. Those nets, with the spine nets and
# any net that took new guides, bound the nets that the ECO reroutes.
set bin 5000
set boxes [dict create]
foreach name $spine {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set entry [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend boxes "[lindex $entry 0],$x,$y" $entry
      }
    }
  }
}
proc in_guides {boxes bin layer x1 y1 x2 y2} {
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $boxes "$layer,$x,$y"]} {
        continue
      }
      foreach entry [dict get $boxes "$layer,$x,$y"] {
        lassign $entry - gx1 gy1 gx2 gy2
        if {$x1 < $gx2 && $x2 > $gx1 && $y1 < $gy2 && $y2 > $gy1} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $spine || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set hit 0
    foreach layer $layers {
      if {[in_guides $boxes $bin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend crossing [$net getName]
      break
    }
  }
}
set bound [expr {[llength $spine] + [llength $moved] + [llength [lmap name $crossing {expr {$name in $moved ? [continue] : $name}}]]}]
puts $report "NEIGHBOURS: [llength $crossing] other nets have wire in the spine's guides on the guide's layer"
puts $report "BOUND ON REROUTED NETS: $bound = [llength $spine] spine + [llength $moved] with new guides + the nets with wire in the spine's guides"

estimate_parasitics -global_routing
spine_figures $report $block $spine "release 1.2, global route estimate"
close $report

write_db $::env(RESULTS_DIR)/6_0_spine_groute.odb
