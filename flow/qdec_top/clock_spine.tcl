set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set spine_master [$db findMaster $::env(CLOCK_SPINE_CELL)]
set strip_master [$db findMaster $::env(CLOCK_STRIP_CELL)]

# ARRAY

set tiles {}
set columns {}
set rows {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "qdec_tile"} {
    lassign [$inst getLocation] x y
    lappend tiles [list $iterm $y]
    lappend columns $x
    lappend rows $y
    set tile_width [$master getWidth]
    set tile_height [$master getHeight]
  }
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
set west_x [lindex $columns 0]
set east_x [lindex $columns end]
set array_left $west_x
set array_right [expr {$east_x + $tile_width}]
set array_bottom [lindex $rows 0]
set array_top [expr {[lindex $rows end] + $tile_height}]
set middle_x [expr {($west_x + $tile_width + $east_x) / 2}]
set middle_y [expr {($array_bottom + $array_top) / 2}]

# The spine is tapped in the channel above each tile row, where the row's
# tiles have their clock pins. The top row is tapped as far above it, in the
# north strip.
set row_channel [expr {[lindex $rows 1] - [lindex $rows 0] - $tile_height}]
set tap_y [lmap y $rows {expr {$y + $tile_height + $row_channel / 2}}]

# The array is cut in two halves across its longer side, rows or columns.
# Each half's buffer stands at the middle of its taps, and the spine buffer
# between the two, so that every branch to a tap is a mirror image of the
# others.
set split_rows [expr {[llength $rows] > [llength $columns]}]
set half_names [expr {$split_rows ? {lower upper} : {west east}}]
foreach half {0 1} {
  set half_rows $rows
  set half_columns $columns
  if {$split_rows} {
    set count [expr {[llength $rows] / 2}]
    set half_rows [lrange $rows [expr {$half * $count}] [expr {($half + 1) * $count - 1}]]
  } else {
    set count [expr {[llength $columns] / 2}]
    set half_columns [lrange $columns [expr {$half * $count}] [expr {($half + 1) * $count - 1}]]
  }
  set half_x($half) [expr {([lindex $half_columns 0] + $tile_width + [lindex $half_columns end]) / 2}]
  set half_y($half) [expr {([lindex $tap_y [lsearch $rows [lindex $half_rows 0]]] \
    + [lindex $tap_y [lsearch $rows [lindex $half_rows end]]]) / 2}]
}
set spine_x [expr {($half_x(0) + $half_x(1)) / 2}]
set spine_y [expr {($half_y(0) + $half_y(1)) / 2}]

# LEGAL SITES

# Each spine buffer is locked on the free site nearest its place, so that
# legalizing cannot pull the spine out of shape. Cells that stand there now
# are moved aside by the legalizer.
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc place_on_site {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x [$box xMin]
    set left [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site_width) * $site_width}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24} {
      set candidate [expr {$left + $step * $site_width}]
      if {$candidate < $row_x || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $::fixed_boxes {
        lassign $other x1 y1 x2 y2
        if {$candidate < $x2 && $candidate + $width > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($candidate + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate [$box yMin] [$row getOrient]]
      }
      break
    }
  }
  if {$best eq ""} {
    error "clock spine: no free site for [$inst getName]"
  }
  lassign $best distance left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED
  lappend ::fixed_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + [$master getHeight]}]]
}

# Each buffer is named after the net it drives, with a suffix, because a
# parasitics file whose net and instance share a name is read back without
# the net's wires.
proc clock_buffer {name master input x y fixed} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  if {$fixed} {
    place_on_site $inst $x $y
  } else {
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  return $net
}

# SINKS BY STRIP

set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "qdec_tile"} {
    lappend sinks $iterm
  }
}
set strip_sinks [dict create west {} east {} north {}]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {$x < $array_left} {
    dict lappend strip_sinks west $iterm
  } elseif {$x > $array_right} {
    dict lappend strip_sinks east $iterm
  } else {
    dict lappend strip_sinks north $iterm
  }
}

# SPINE

# The port's weak driver would charge the long wire to the centre itself, so
# a buffer beside the pin takes it over.
set pin_box [[$block findBTerm clk] getBBox]
set input_net [clock_buffer clock_input $spine_master $clock_net [expr {[$pin_box xMax] + 2 * $dbu}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] 1]
set root_net [clock_buffer clock_root $spine_master $input_net $middle_x $middle_y 1]
set spine_net [clock_buffer clock_spine $spine_master $root_net $spine_x $spine_y 1]
foreach half {0 1} {
  set half_net($half) [clock_buffer clock_spine_[lindex $half_names $half] $spine_master $spine_net \
    $half_x($half) $half_y($half) 1]
}

# Each tile takes a buffer straight above its clock pin, on its row's tap.
# The two halves of the spine drive four such buffers each over mirrored
# wires, and the short wire to the pin keeps its slew low.
foreach entry $tiles {
  lassign $entry iterm y
  set row [lsearch -exact $rows $y]
  set column [lsearch -exact $columns [lindex [[$iterm getInst] getLocation] 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  regexp {[0-9]+} [[$iterm getInst] getName] index
  if {$split_rows} {
    set feed $half_net([expr {$row >= [llength $rows] / 2}])
  } else {
    set feed $half_net([expr {$column >= [llength $columns] / 2}])
  }
  set branch_net [clock_buffer clock_branch_$index $spine_master $feed $pin_x [lindex $tap_y $row] 1]
  $iterm disconnect
  $iterm connect $branch_net
}

# STRIP FEEDS

# A strip's balance is judged at its registers, so a clock gate among the
# sinks stands for the registers on its gated clock.
proc strip_registers {sinks} {
  set names {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend names [format "%s/%s" [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
    } else {
      lappend names [format "%s/%s" [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $names
}

# The strips branch off a buffer of their own beside the root, so that their
# load stays off the tiles' path. Their leaf trees are balanced to the tiles
# once they are built.
set strip_net [clock_buffer clock_strip $spine_master $input_net $middle_x $middle_y 1]
set ::clock_strip_sinks [dict create]
set leaf_nets {}
dict for {strip members} $strip_sinks {
  set total_x 0.0
  set total_y 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  set count [llength $members]
  set x [expr {round($total_x / $count)}]
  set y [expr {round($total_y / $count)}]
  set leaf_net [clock_buffer clock_strip_$strip $strip_master $strip_net $x $y 0]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend leaf_nets [$leaf_net getName]
  dict set ::clock_strip_sinks $strip [strip_registers $members]
  puts "clock spine: $strip strip, $count sinks, tap at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}
global_connect

puts [format "clock spine: root at %.3f %.3f um, taps at %s um" [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}] \
  [join [lmap y $tap_y {format %.3f [expr {double($y) / $dbu}]}] {, }]]

# LEAF TREES

# The tree builder builds only below the strip taps and on the APB clock.
# Left to the whole core clock, it would buffer the spine again.
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]

set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -repair_clock_nets -clk_nets $leaf_nets]

# GATED TREES

# A clock gate's own net would be left as it stands, with up to 45 registers
# on the gate's output. Each gets a tree of its own first, so that the
# strips' trees are then balanced against the gates and their trees.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {[llength $gate_nets]} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -repair_clock_nets -clk_nets $gate_nets
}
