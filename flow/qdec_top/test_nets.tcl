# TEST CONTROL TREES

# test_mode and scan_en are static in both modes, so only slew counts on
# them, and generic repair left long wires to the tiles once the layout moved.
# Each gets a spine up the column channel with one buffer a tile row,
# which drives the row's two tile pins and the next buffer, and one buffer a
# strip at the strip's centre, whose loads repair buffers inside the strip.
# All are dont_touch, and FIRM until global placement ends, so that the
# placer keeps them where they are drawn.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set strip_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# A point off every row, such as one over a macro, moves to the nearest row.
proc snap_to_row {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set site [[$row getSite] getWidth]
      set place [list [expr {[$box xMin] + ($row_x - [$box xMin]) / $site * $site}] [$box yMin] [$row getOrient]]
      set best $distance
    }
  }
  return $place
}

proc place_buffer {block master name x y status} {
  set inst [odb::dbInst_create $block $master $name]
  lassign [snap_to_row $block $x $y] row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus $status
  return $inst
}

# A buffer joins the region that it stands in, so that the placer leaves it
# there.
proc join_region {block inst} {
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc connect_buffer {block inst input_net output_name} {
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm Y] connect $output
  return $output
}

# TILE ROWS

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdec_tile"} {
    lappend tiles $inst
  }
}
set row_tops [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMax}]]
set left_edge [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMax}]] 0]
set right_edge [lindex [lsort -integer -decreasing [lmap tile $tiles {[$tile getBBox] xMin}]] 0]
set channel_middle [expr {($left_edge + $right_edge) / 2}]

set strip_boxes [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set strip_boxes [$region getName] [list \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The two trees stand either side of the column channel's middle, which the
# clock spine takes.
set ::test_tree_cells {}
foreach {port_name offset} {test_mode -1.6 scan_en 1.0} {
  set port_net [[$block findBTerm $port_name] getNet]
  set root_net ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $::port_buffers [[$iterm getInst] getName]] >= 0} {
      set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$root_net eq ""} {
    error "test trees: $port_name has no port buffer"
  }

  set tile_pins [dict create]
  set strip_pins [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "qdec_tile"} {
      dict lappend tile_pins [[$inst getBBox] yMax] $iterm
    } elseif {[$inst getGroup] ne "NULL"} {
      dict lappend strip_pins [[[$inst getGroup] getRegion] getName] $iterm
    }
  }

  # SPINE

  set x [expr {$channel_middle + round($offset * $dbu)}]
  set feed $root_net
  set spine {}
  foreach row_top $row_tops {
    set index [llength $spine]
    set buffer [place_buffer $block $spine_master ${port_name}_spine_buffer_$index \
      $x [expr {$row_top + round(3.0 * $dbu)}] FIRM]
    set output [connect_buffer $block $buffer $feed ${port_name}_spine_$index]
    foreach iterm [dict get $tile_pins $row_top] {
      $iterm disconnect
      $iterm connect $output
    }
    lappend spine [list $buffer $output]
    lappend ::test_tree_cells [$buffer getName]
    join_region $block $buffer
    set feed $output
  }

  # STRIPS

  # Each strip buffer hangs on the spine buffer nearest to the strip's centre.
  dict for {strip pins} $strip_pins {
    lassign [dict get $strip_boxes $strip] strip_x strip_y
    set nearest ""
    foreach entry $spine {
      lassign $entry buffer output
      set distance [expr {abs([lindex [$buffer getLocation] 1] - $strip_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $output
        set best $distance
      }
    }
    set buffer [place_buffer $block $strip_master ${port_name}_${strip}_buffer $strip_x $strip_y FIRM]
    set output [connect_buffer $block $buffer $nearest ${port_name}_${strip}]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    lappend ::test_tree_cells [$buffer getName]
    join_region $block $buffer
    set_dont_touch [get_cells [$buffer getName]]
    puts "test trees: $port_name, [llength $pins] pins in the $strip strip"
  }

  foreach entry $spine {
    lassign $entry buffer output
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$output getName]]
  }
  set left 0
  foreach iterm [$root_net getITerms] {
    incr left [$iterm isInputSignal]
  }
  puts "test trees: $port_name, [llength $spine] spine buffers, $left loads left on the port buffer"
}
