# CHANNELS

# The channels keep their rows, with taps and rails, for the clock spine's
# buffers. A hard blockage would make the row cutter drop those rows, so the
# channels are fenced instead. The fence keeps the strips' logic out during
# global placement and is released with the units' regions after it. Repair
# can then put buffers of long nets in the channels, where their wires run.
set block [ord::get_db_block]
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
  set tile_width [$master getWidth]
  set tile_height [$master getHeight]
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
set expected_columns [expr {[info exists ::env(TILE_COLUMNS)] ? $::env(TILE_COLUMNS) : 2}]
set expected_rows [expr {[info exists ::env(TILE_ROWS)] ? $::env(TILE_ROWS) : 4}]
if {[llength $columns] != $expected_columns || [llength $rows] != $expected_rows} {
  error "channels: expected $expected_columns columns and $expected_rows rows of tiles"
}

set west_x [lindex $columns 0]
set east_x [lindex $columns end]
set channels {}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  lappend channels [list $west_x [expr {$lower + $tile_height}] [expr {$east_x + $tile_width}] $upper]
}
set row_channels [llength $channels]

# The column channels' pieces stop at the channels between tile rows, because
# the placer's fence check fails on cells where two boxes overlap.
foreach row $rows {
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend channels [list [expr {$left + $tile_width}] $row $right [expr {$row + $tile_height}]]
  }
}

# TAPS

# The rows of the channels between tile rows run on into the strips. They are
# cut at the fence's ends by a blockage one site wide, so that every tap and
# end cap stands wholly inside or outside the fence. The blockages go once
# the taps are in.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cuts {}
foreach channel [lrange $channels 0 [expr {$row_channels - 1}]] {
  lassign $channel x1 y1 x2 y2
  lappend cuts [odb::dbBlockage_create $block [expr {$x1 - $site_width}] $y1 $x1 $y2]
  lappend cuts [odb::dbBlockage_create $block $x2 $y1 [expr {$x2 + $site_width}] $y2]
}
source [file join [file dirname [info script]] .. common tapcell.tcl]
foreach cut $cuts {
  odb::dbBlockage_destroy $cut
}

# FENCE

set region [odb::dbRegion_create $block channels]
$region setRegionType EXCLUSIVE
foreach box $channels {
  odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region channels]

# The taps and end caps that the rows took in the channels join the fence.
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "channels: [llength $channels] fenced, $members cells"
