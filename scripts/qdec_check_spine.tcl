# Spine rule check: reads a routed top database and fails when a spine net
# lacks the spine's routing rule, or when a routed segment of a spine net on
# the rule's layers is narrower than the rule's width or nearer another
# net's metal than the rule's spacing.
#
# Inputs, from the environment:
#   CHECK_DB       the routed database
#   CHECK_LEF      the technology LEF, from which the rule is derived
#   CHECK_LAYERS   the rule's layers, such as "M6 M7"
#   CHECK_RULE     the rule's kind, as in the ECO ("spaced" or "wide")
#   CHECK_CELL     the spine's buffer cell
#   CHECK_REPORT   the report to write
#   CHECK_SCRIPTS  the folder of spine_nets.tcl
#
# Wire that the router tapers to reach a pin is allowed within
# CHECK_TAPER_UM of that net's own pins, and is listed.

source [file join $::env(CHECK_SCRIPTS) spine_nets.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taper [expr {round($::env(CHECK_TAPER_UM) * $dbu)}]
set report [open $::env(CHECK_REPORT) w]
set faults 0
proc fault {text} {
  global report faults
  puts $report "FAIL $text"
  incr faults
}

set found [spine_find $block $::env(CHECK_CELL)]
set spine [dict get $found spine]
puts $report "spine nets: [llength $spine] ([join $spine { }])"
set names [open [file join [file dirname $::env(CHECK_REPORT)] nets.txt] w]
puts $names [join $spine \n]
close $names

# The rule that the spine must carry, from the LEF, in database units.
set expected [dict create]
foreach entry [spine_rule $::env(CHECK_LEF) $::env(CHECK_LAYERS) $::env(CHECK_RULE)] {
  lassign $entry layer - width - spacing
  dict set expected $layer [list [expr {round($width * $dbu)}] [expr {round($spacing * $dbu)}]]
  puts $report [format "rule on %s: width %.3f um, spacing %.3f um" $layer $width $spacing]
}

# Metal of every other net on the rule's layers, signal and supply, in bins.
set bin 2000
set metal [dict create]
proc add_metal {layer net x1 y1 x2 y2} {
  global metal bin
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      dict lappend metal "$layer,$x,$y" [list $net $x1 $y1 $x2 $y2]
    }
  }
}
proc shapes_of {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set x [$shape xMin]
          set y [$shape yMin]
          lassign [$shape getViaXY] vx vy
          lappend shapes [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}] via]
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $shapes
}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $spine} {
    continue
  }
  foreach entry [shapes_of $net] {
    lassign $entry layer x1 y1 x2 y2
    if {[dict exists $expected $layer]} {
      add_metal $layer $name $x1 $y1 $x2 $y2
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $expected [$layer getName]]} {
        add_metal [$layer getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# The spine's own pins, for the taper allowance.
proc near_pin {net x1 y1 x2 y2 reach} {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 < [$box xMax] + $reach && $x2 > [$box xMin] - $reach && $y1 < [$box yMax] + $reach && $y2 > [$box yMin] - $reach} {
      return 1
    }
  }
  return 0
}

foreach name $spine {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set layer_rules [dict create]
  if {$rule eq "NULL"} {
    fault "$name: no routing rule"
    set rule_name none
  } else {
    set rule_name [$rule getName]
    foreach layer_rule [$rule getLayerRules] {
      dict set layer_rules [[$layer_rule getLayer] getName] [list [$layer_rule getWidth] [$layer_rule getSpacing]]
    }
  }
  # The wires are held to the rule that the net should carry in any case.
  dict for {layer values} $expected {
    if {$rule eq "NULL"} {
      break
    }
    if {![dict exists $layer_rules $layer]} {
      fault "$name: rule $rule_name has no entry for $layer"
      continue
    }
    lassign [dict get $layer_rules $layer] width spacing
    lassign $values want_width want_spacing
    if {$width < $want_width || $spacing < $want_spacing} {
      fault [format "%s: rule %s gives %s width %.3f and spacing %.3f um, against %.3f and %.3f" $name $rule_name \
        $layer [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}] \
        [expr {double($want_width) / $dbu}] [expr {double($want_spacing) / $dbu}]]
    }
  }
  set on_rule 0
  set off_rule 0
  set tapered 0
  set narrow 0
  set close 0
  foreach entry [shapes_of $net] {
    lassign $entry layer x1 y1 x2 y2 kind
    set long [expr {max($x2 - $x1, $y2 - $y1)}]
    if {![dict exists $expected $layer]} {
      if {$kind eq "wire"} {
        incr off_rule $long
      }
      continue
    }
    if {$kind eq "wire"} {
      incr on_rule $long
    }
    lassign [dict get $expected $layer] want_width want_spacing
    set problems {}
    if {$kind eq "wire" && min($x2 - $x1, $y2 - $y1) < $want_width} {
      lappend problems [format "%.3f um wide" [expr {double(min($x2 - $x1, $y2 - $y1)) / $dbu}]]
    }
    # Each neighbour nearer than the rule's spacing gives a violation area:
    # the part of the segment within that spacing of the neighbour. Only
    # areas by the net's own pins may be taper.
    set close_areas {}
    for {set x [expr {($x1 - $want_spacing) / $bin}]} {$x <= ($x2 + $want_spacing) / $bin} {incr x} {
      for {set y [expr {($y1 - $want_spacing) / $bin}]} {$y <= ($y2 + $want_spacing) / $bin} {incr y} {
        if {![dict exists $metal "$layer,$x,$y"]} {
          continue
        }
        foreach other [dict get $metal "$layer,$x,$y"] {
          lassign $other other_net ox1 oy1 ox2 oy2
          set dx [expr {max(0, max($ox1 - $x2, $x1 - $ox2))}]
          set dy [expr {max(0, max($oy1 - $y2, $y1 - $oy2))}]
          set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {$gap < $want_spacing} {
            lappend close_areas [list $gap $other_net [expr {max($x1, $ox1 - $want_spacing)}] [expr {max($y1, $oy1 - $want_spacing)}] \
              [expr {min($x2, $ox2 + $want_spacing)}] [expr {min($y2, $oy2 + $want_spacing)}]]
          }
        }
      }
    }
    set where [format "%s (%.3f %.3f) to (%.3f %.3f)" $layer [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    if {[llength $problems]} {
      if {[near_pin $net $x1 $y1 $x2 $y2 $taper] && $long <= 2 * $taper} {
        incr tapered
        puts $report "  taper $name $kind $where: [join $problems {, }]"
      } else {
        incr narrow
        fault "$name $kind $where: [join $problems {, }]"
      }
    }
    set by_net [dict create]
    foreach area $close_areas {
      dict lappend by_net [lindex $area 1] $area
    }
    dict for {other_net areas} $by_net {
      set gap [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 0}]]
      set text [format "%s %s %s: %.3f um from %s" $name $kind $where [expr {$gap / $dbu}] $other_net]
      set by_pins 1
      foreach area $areas {
        lassign $area - - ax1 ay1 ax2 ay2
        if {![near_pin $net $ax1 $ay1 $ax2 $ay2 $taper]} {
          set by_pins 0
        }
      }
      if {$by_pins} {
        incr tapered
        puts $report "  taper $text"
      } else {
        incr close
        fault $text
      }
    }
  }
  puts $report [format "%-20s rule %-10s %8.1f um on %s, %6.1f um below, %d taper shapes by pins, %d narrow, %d too close" \
    $name $rule_name [expr {double($on_rule) / $dbu}] [join [dict keys $expected] /] [expr {double($off_rule) / $dbu}] \
    $tapered $narrow $close]
  if {$on_rule == 0} {
    fault "$name: no wire on the rule's layers"
  }
}

puts $report [expr {$faults ? "spine check: FAIL, $faults faults" : "spine check: PASS"}]
close $report
if {$faults} {
  error "spine check: $faults faults, see $::env(CHECK_REPORT)"
}
puts "spine check: PASS"
