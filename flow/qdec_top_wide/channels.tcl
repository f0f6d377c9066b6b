# Pieces of the column channels between the tile rows' edges, in database
# units. The row channel between them stays open.
proc column_channel_pieces {block} {
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "qdec_tile"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend columns $x
    lappend rows $y
    set width [$master getWidth]
    set height [$master getHeight]
  }
  set pieces {}
  foreach row [lsort -integer -unique $rows] {
    set columns [lsort -integer -unique $columns]
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
      lappend pieces [list [expr {$left + $width}] $row $right [expr {$row + $height}]]
    }
  }
  return $pieces
}

# The legalizer refuses a fixed cell under a blockage, so each row of a
# piece is blocked only in the gaps between its taps, end caps and spine
# buffers.
proc block_column_channels {block} {
  set count 0
  foreach piece [column_channel_pieces $block] {
    lassign $piece x1 y1 x2 y2
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
      }
      set low [expr {max($x1, [$box xMin])}]
      set high [expr {min($x2, [$box xMax])}]
      set taken {}
      foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMax] > $low && [$cell xMin] < $high} {
          lappend taken [list [$cell xMin] [$cell xMax]]
        }
      }
      set start $low
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $start} {
          odb::dbBlockage_create $block $start [$box yMin] $left [$box yMax]
          incr count
        }
        set start [expr {max($start, $right)}]
      }
      if {$start < $high} {
        odb::dbBlockage_create $block $start [$box yMin] $high [$box yMax]
        incr count
      }
    }
  }
  return $count
}

proc unblock_column_channels {block} {
  set pieces [column_channel_pieces $block]
  set count 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        odb::dbBlockage_destroy $blockage
        incr count
        break
      }
    }
  }
  return $count
}
