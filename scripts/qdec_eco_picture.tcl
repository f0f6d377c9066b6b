foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# CELLS THAT THE ECO ADDED

set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set shown 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no cell $name in $::env(PICTURE_DEF)"
  }
  gui::highlight_inst [$inst getName] 0
  incr shown
}
puts "eco picture: $shown added cells highlighted"

save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
