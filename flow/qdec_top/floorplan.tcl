set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY MASTER

# Tiles and banks are ordered by the index of their generate block, so that
# bank k sits beside tile k. The netlist keeps the index's brackets escaped,
# and with more than ten banks the order of the names is not the index's.
set tiles {}
set banks {}
set small_rams {}
set queue_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set index 0
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
  switch [$master getName] {
    qdec_tile { lappend tiles [list $index $inst] }
    fakeram7_256x32 { lappend banks [list $index $inst] }
    fakeram7_64x28 { lappend small_rams $inst }
    fakeram7_64x21 { lappend queue_rams $inst }
    default { error "floorplan: no place for [$inst getName] ([$master getName])" }
  }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set banks_per_tile [expr {[info exists ::env(BANKS_PER_TILE)] ? $::env(BANKS_PER_TILE) : 1}]
set queue_srams [expr {[info exists ::env(QUEUE_SRAMS)] ? $::env(QUEUE_SRAMS) : 0}]
if {[llength $tiles] != 8 || [llength $banks] != 8 * $banks_per_tile || [llength $small_rams] != 1
    || [llength $queue_rams] != $queue_srams} {
  error "floorplan: expected 8 tiles, [expr {8 * $banks_per_tile}] banks, 1 small RAM and $queue_srams queue RAMs"
}
set small_ram [lindex $small_rams 0]

# ARRAY SHAPE

# The released top has two columns of four tiles. A derivative sets its own
# shape, and tile k stands at column k mod columns from the west and row k
# div columns from the south.
set columns [expr {[info exists ::env(TILE_COLUMNS)] ? $::env(TILE_COLUMNS) : 2}]
set rows [expr {[info exists ::env(TILE_ROWS)] ? $::env(TILE_ROWS) : 4}]
if {$columns * $rows != [llength $tiles]} {
  error "floorplan: $columns columns of $rows rows do not hold [llength $tiles] tiles"
}

set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set small_width [[$small_ram getMaster] getWidth]
set small_height [[$small_ram getMaster] getHeight]

# GRIDS

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[$tech findLayer M5] getPitch]
set m7_pitch [[$tech findLayer M7] getPitch]

proc least_common_multiple {a b} {
  set product [expr {$a * $b}]
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$product / $a}]
}

# The column pitch is a multiple of four M7 pitches, so that a quarter of it
# falls on M7 tracks, and of the M5 pitch, so that both columns' pins lie on
# the top's M5 tracks. The array's origin is also on the site grid.
set column_step [least_common_multiple [expr {4 * $m7_pitch}] $m5_pitch]
set origin_step [least_common_multiple $m5_pitch $site_width]

# ARRAY

set channel_limit [expr {12 * $dbu}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set column_pitch [expr {($tile_width + $channel_limit) / $column_step * $column_step}]
set row_pitch [expr {($tile_height + $channel_limit) / $row_height * $row_height}]
set column_channel [expr {$column_pitch - $tile_width}]
set row_channel [expr {$row_pitch - $tile_height}]

# The channels must keep rows for the clock spine's buffers between the halos.
if {$column_channel <= 2 * $halo + $row_height || $row_channel <= 2 * $halo + $row_height} {
  error "floorplan: channels of [expr {double($column_channel) / $dbu}] and [expr {double($row_channel) / $dbu}] um leave no rows"
}
set array_width [expr {($columns - 1) * $column_pitch + $tile_width}]
set array_height [expr {($rows - 1) * $row_pitch + $tile_height}]

# The banks of a tile row stand beside it. Where the row pitch holds two
# banks they form one column. Otherwise they stand side by side, and the
# outer banks' pins reach the logic across a gap and over the inner banks.
set bank_gap [expr {2 * $halo}]
set row_banks [expr {[llength $banks] / $rows}]
set one_column [expr {$row_banks == 2 && $row_pitch >= 2 * $bank_height + $bank_gap}]
set bank_columns [expr {$one_column ? 1 : $row_banks}]

# Pins lie on a bank's west edge. With BANK_ACCESS_UM set, every column but
# the first keeps a gap of that many microns of rows on that side for the
# registers that drive and read it. The first column faces the strip's
# logic.
if {[info exists ::env(BANK_ACCESS_UM)]} {
  set access_gap [expr {2 * $halo + round($::env(BANK_ACCESS_UM) * $dbu)}]
  set access_gap [expr {($access_gap + $site_width - 1) / $site_width * $site_width}]
}

# A short top stacks its banks instead, BANK_STACK to a column.
if {[info exists ::env(BANK_STACK)]} {
  set bank_stack $::env(BANK_STACK)
  set bank_columns [expr {([llength $banks] + $bank_stack - 1) / $bank_stack}]
}

# STRIPS

# Each strip takes the area of its units. Scan flops, the clock tree and
# repair add about a third, and strips are filled to half. The north strip
# spans the array, below the APB pins. The hook after the floorplan holds the
# units in their strips with the same assignment.
source [file join [file dirname [info script]] units.tcl]
set ::unit_strips {
  u_extractor west u_distributor west u_previous_round west u_core_reset_sync west
  u_collector east u_readout east g_bank east u_queue_memory east
  u_bridge north u_regs north u_bist north u_apb_reset_sync north u_bridge_reset_sync north
}
if {[info exists ::env(GLUE_STRIPS)]} {
  lappend ::unit_strips {*}$::env(GLUE_STRIPS)
}
set growth 1.3
set fill 0.5

set strip_of [strips_of_cells $block $::unit_strips]
set unit_area [dict create west 0.0 east 0.0 north 0.0]
foreach {name strip} $strip_of {
  set master [[$block findInst $name] getMaster]
  dict set unit_area $strip [expr {[dict get $unit_area $strip] + double([$master getWidth]) * [$master getHeight]}]
}
foreach strip {west east north} {
  set strip_area($strip) [expr {$growth / $fill * [dict get $unit_area $strip]}]
}

set edge_x [expr {16 * $site_width}]
set edge_y [expr {4 * $row_height}]
set band_min [expr {20 * $row_height}]

set core_guess [expr {$array_height + 2 * $band_min}]

set west_logic [expr {round($strip_area(west) / $core_guess)}]
set west [expr {$west_logic + $small_width + 2 * $halo}]
set west [expr {($edge_x + $west + $origin_step - 1) / $origin_step * $origin_step - $edge_x}]

# The grid snaps its M7 straps to the M7 tracks, so where the array's origin
# falls between tracks decides where the straps land on each tile. With
# TILE_LANDING_UM set, the origin moves east by the origin step until that
# offset from a tile's origin lies on a track, and the tiles then see their
# straps exactly where the tile's own drop analysis fed them.
if {[info exists ::env(TILE_LANDING_UM)]} {
  set tracks [open $::env(MAKE_TRACKS)]
  set track_text [read $tracks]
  close $tracks
  if {![regexp {make_tracks M7 -x_offset ([0-9.]+) -x_pitch ([0-9.]+)} $track_text -> track_offset track_pitch]} {
    error "floorplan: no M7 tracks in $::env(MAKE_TRACKS)"
  }
  set landing [expr {round(($::env(TILE_LANDING_UM) - $track_offset) * $dbu)}]
  set track_pitch [expr {round($track_pitch * $dbu)}]
  set step 0
  while {($edge_x + $west + $landing) % $track_pitch != 0} {
    set west [expr {$west + $origin_step}]
    if {[incr step] == $track_pitch} {
      error "floorplan: no array origin puts the tiles' M7 landings on tracks"
    }
  }
}
set east_logic [expr {round($strip_area(east) / $core_guess)}]
set column_gap [expr {[info exists access_gap] ? $access_gap : $bank_gap}]
set east [expr {$east_logic + 2 * $halo + $bank_columns * $bank_width + ($bank_columns - 1) * $column_gap}]

# With STRIP_WIDTHS_UM set, the strips take the widths given instead of
# those of their units, so that a derivative with less logic keeps an
# earlier release's outline, array and pins.
if {[info exists ::env(STRIP_WIDTHS_UM)]} {
  set strip_widths [dict create {*}$::env(STRIP_WIDTHS_UM)]
  set west [expr {round([dict get $strip_widths west] * $dbu)}]
  set east [expr {round([dict get $strip_widths east] * $dbu)}]
}
set core_width [expr {$west + $array_width + $east}]
set core_width [expr {($core_width + $site_width - 1) / $site_width * $site_width}]

set ::north_band_width [expr {$array_width + 2 * $halo}]
set north_logic [expr {round($strip_area(north) / $::north_band_width)}]
set north [expr {max($band_min, $north_logic + $halo)}]

# Where the top row's pins carry the tile wiring along several columns, the
# north strip is a corridor as tall as a row channel.
if {[info exists ::env(NORTH_CORRIDOR)] && $::env(NORTH_CORRIDOR)} {
  set north [expr {max($north, $row_channel)}]
}
set south $band_min
set north [expr {($north + $row_height - 1) / $row_height * $row_height}]
if {[info exists strip_widths]} {
  set north [expr {round([dict get $strip_widths north] * $dbu)}]
}
set core_height [expr {$south + $array_height + $north}]

# TILES

set array_x [expr {$edge_x + $west}]
set array_y [expr {$edge_y + $south}]
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
  set x [expr {$array_x + ($index % $columns) * $column_pitch}]
  set y [expr {$array_y + ($index / $columns) * $row_pitch}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# BUMP REACH

# Bumps stand on a 50 um pitch from the die's lower-left corner, and a bump
# exists only where its 16 um pad lies wholly on the die. With EAST_BUMP_REACH
# set, the east strip grows by less than half a pitch where that brings the
# next bump column onto the die, so that the SRAMs at the east edge are fed
# from above rather than across the strip.
if {[info exists ::env(EAST_BUMP_REACH)] && $::env(EAST_BUMP_REACH)} {
  set bump_pitch [expr {50 * $dbu}]
  set bump_origin [expr {25 * $dbu}]
  set bump_pad [expr {16 * $dbu}]
  set die_width [expr {$core_width + 2 * $edge_x}]
  set bump_column [expr {($die_width - $bump_origin - $bump_pad / 2 + $bump_pitch - 1) / $bump_pitch}]
  set reach [expr {$bump_origin + $bump_column * $bump_pitch + $bump_pad / 2 - $die_width}]
  if {$reach > 0 && $reach < $bump_pitch / 2} {
    set core_width [expr {($core_width + $reach + $site_width - 1) / $site_width * $site_width}]
    set east [expr {$core_width - $west - $array_width}]
  }
}

# BANK COLUMNS ON M7 PAIRS

# With BANK_M7_PAIRS set, each bank column moves east from its place until a
# VDD and VSS pair of M7 straps crosses its banks a micron inside their
# edges, clear of the via arrays of the banks' own grid. Each column keeps
# its pin-side gap, and the core grows to the outer column's east edge.
if {[info exists ::env(BANK_M7_PAIRS)] && $::env(BANK_M7_PAIRS) && ![info exists bank_stack]} {
  source [file join [file dirname [info script]] m7_landings.tcl]
  set pair_width [expr {round($m7_pair * $dbu)}]
  set pair_start [expr {round($first_landing * $dbu)}]
  set pitch [expr {round($m7_pitch * $dbu)}]
  set pair_margin [expr {1 * $dbu}]
  set x [expr {$edge_x + $core_width - $bank_columns * $bank_width - ($bank_columns - 1) * $column_gap}]
  set bank_column_x {}
  for {set column 0} {$column < $bank_columns} {incr column} {
    set pair [expr {$pair_start + int(ceil(double($x + $pair_margin - $pair_start) / $pitch)) * $pitch}]
    if {$pair + $pair_width > $x + $bank_width - $pair_margin} {
      set x [expr {$pair + $pair_width + $pair_margin - $bank_width}]
      set x [expr {($x - $edge_x + $site_width - 1) / $site_width * $site_width + $edge_x}]
    }
    lappend bank_column_x $x
    set x [expr {$x + $bank_width + $column_gap}]
  }
  set core_width [expr {max($core_width, [lindex $bank_column_x end] + $bank_width - $edge_x)}]
  set core_width [expr {($core_width + $site_width - 1) / $site_width * $site_width}]
  set east [expr {$core_width - $west - $array_width}]
}

# DIE AND CORE

set die_width [expr {$core_width + 2 * $edge_x}]
set die_height [expr {$core_height + 2 * $edge_y}]
set um [expr {1.0 / $dbu}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$die_width * $um}] [expr {$die_height * $um}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {$edge_x * $um}] [expr {$edge_y * $um}] \
  [expr {($edge_x + $core_width) * $um}] [expr {($edge_y + $core_height) * $um}]]

# BANKS AND PREVIOUS-ROUND MEMORY

# Bank pins lie on the west edge, so R0 faces them to the collector and the
# readout. The outer banks stand flush with the core's east edge, so that no
# short rows are left behind them. Bank k is centred on its tile's row, and
# the bank of the west tile takes the inner place.
set middle_y [expr {$array_y + $array_height / 2}]
set outer_x [expr {$edge_x + $core_width - $bank_width}]
set inner_x [expr {$outer_x - ($bank_columns - 1) * ($bank_width + $column_gap)}]
if {![info exists bank_stack]} {
  set index 0
  foreach inst $banks {
    set row_middle [expr {$array_y + ($index / $row_banks) * $row_pitch + $tile_height / 2}]
    if {$one_column} {
      set x $outer_x
      set y [expr {$row_middle + ($index % 2 ? $bank_gap / 2 : -$bank_gap / 2 - $bank_height)}]
    } elseif {[info exists bank_column_x]} {
      set x [lindex $bank_column_x [expr {$index % $row_banks}]]
      set y [expr {$row_middle - $bank_height / 2}]
    } else {
      set x [expr {$inner_x + ($index % $row_banks) * ($bank_width + $column_gap)}]
      set y [expr {$row_middle - $bank_height / 2}]
    }
    incr index
    set y [expr {$y / $m5_pitch * $m5_pitch}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
} else {
  # Stacked banks fill their columns from the south, bank k in column k div
  # BANK_STACK from the west, and each column is centred on the array. The
  # halos of neighbours in a column touch, so no rows are left between them.
  set index -1
  foreach inst $banks {
    incr index
    set column [expr {$index / $bank_stack}]
    set count [expr {min($bank_stack, [llength $banks] - $column * $bank_stack)}]
    set stack_height [expr {$count * $bank_height + ($count - 1) * $bank_gap}]
    set x [expr {$outer_x - ($bank_columns - 1 - $column) * ($bank_width + $access_gap)}]
    set y [expr {$middle_y - $stack_height / 2 + ($index % $bank_stack) * ($bank_height + $bank_gap)}]
    set y [expr {$y / $m5_pitch * $m5_pitch}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# The close-queue memory of a derivative stands in the first bank column,
# in the gap between the middle bank rows, with its pins facing the
# readout. It is narrower than the M7 pitch, so it is shifted to the M7 pair
# nearest to the column's centre, which then crosses its middle.
if {[llength $queue_rams] == 1} {
  set queue_ram [lindex $queue_rams 0]
  set queue_width [[$queue_ram getMaster] getWidth]
  set queue_height [[$queue_ram getMaster] getHeight]
  source [file join [file dirname [info script]] m7_landings.tcl]
  set pair_middle [expr {($first_landing + $m7_pair / 2) * $dbu}]
  set pitch [expr {$m7_pitch * $dbu}]
  set first_column [expr {[info exists bank_column_x] ? [lindex $bank_column_x 0] : $inner_x}]
  set column_middle [expr {$first_column + $bank_width / 2}]
  set pair_middle [expr {$pair_middle + round(($column_middle - $pair_middle) / $pitch) * $pitch}]
  set queue_x [expr {round(($pair_middle - $queue_width / 2) / $site_width) * $site_width}]
  set queue_y [expr {($middle_y - $queue_height / 2) / $m5_pitch * $m5_pitch}]
  $queue_ram setOrient R0
  $queue_ram setLocation $queue_x $queue_y
  $queue_ram setPlacementStatus FIRM
}

# The previous-round memory faces the syndrome pins at mid-height, with its
# halo touching the tiles' so that no rows are left between them.
set small_x [expr {($array_x - 2 * $halo - $small_width + $m5_pitch - 1) / $m5_pitch * $m5_pitch}]
set small_y [expr {($middle_y - $small_height / 2) / $m5_pitch * $m5_pitch}]
$small_ram setOrient R0
$small_ram setLocation $small_x $small_y
$small_ram setPlacementStatus FIRM

# RECORD

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_width * $um}] [expr {$die_height * $um}] [expr {$core_width * $um}] [expr {$core_height * $um}]]
puts [format "floorplan: tile %.3f x %.3f um, pitch %.3f x %.3f um, channels %.3f and %.3f um" \
  [expr {$tile_width * $um}] [expr {$tile_height * $um}] [expr {$column_pitch * $um}] [expr {$row_pitch * $um}] \
  [expr {$column_channel * $um}] [expr {$row_channel * $um}]]
puts [format "floorplan: strips west %.3f, east %.3f, south %.3f, north %.3f um" \
  [expr {$west * $um}] [expr {$east * $um}] [expr {$south * $um}] [expr {$north * $um}]]
puts [format "floorplan: %d bank columns, unit area west %.1f, east %.1f, north %.1f um2" $bank_columns \
  {*}[lmap strip {west east north} {expr {[dict get $unit_area $strip] / $dbu / $dbu}}]]
foreach inst [concat $tiles $banks [list $small_ram] $queue_rams] {
  lassign [$inst getLocation] x y
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] [expr {$x * $um}] [expr {$y * $um}]]
}
