source [file join [file dirname [info script]] .. common scan_swap.tcl]

# UNIT REGIONS

# The placer starts every cell at the die's centre, which the tile array
# covers, so a unit left free splits between the west and east strips. Each
# unit's cells are therefore held in the strip of its data until global
# placement ends. The placer keeps every other cell out of all regions, so
# all but the tie cells are assigned.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set array_left ""
set array_right ""
set array_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdec_tile"} {
    continue
  }
  set box [$inst getBBox]
  set array_left [expr {$array_left eq "" ? [$box xMin] : min($array_left, [$box xMin])}]
  set array_right [expr {$array_right eq "" ? [$box xMax] : max($array_right, [$box xMax])}]
  set array_top [expr {$array_top eq "" ? [$box yMax] : max($array_top, [$box yMax])}]
}

set array_middle [expr {($array_left + $array_right) / 2}]
set boxes [dict create \
  west [list [$core xMin] [$core yMin] [expr {$array_left - $halo}] [$core yMax]] \
  east [list [expr {$array_right + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  north [list [expr {$array_middle - $::north_band_width / 2}] [expr {$array_top + $halo}] \
    [expr {$array_middle + $::north_band_width / 2}] [$core yMax]]]

source [file join [file dirname [info script]] units.tcl]
set strip_of [strips_of_cells $block $::unit_strips]

dict for {strip box} $boxes {
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group($strip) [odb::dbGroup_create $region $strip]
}
set members [dict create west 0 east 0 north 0]
foreach {name strip} $strip_of {
  $group($strip) addInst [$block findInst $name]
  dict incr members $strip
}
puts "regions: [join [lmap {strip count} $members {format "%s %d cells" $strip $count}] {, }]"
