# Picture of the top's clock spine: the spine nets highlighted over the
# tiles and memories, with the other nets' wires and the standard cells
# left out so that the spine's route stands out.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set file [open $::env(PICTURE_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spine picture: no net $name in $::env(PICTURE_DEF)"
  }
  gui::highlight_net $name 0
}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Instances/StdCells/*} {
  gui::set_display_controls $control visible false
}
puts "spine picture: [llength $names] nets highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
