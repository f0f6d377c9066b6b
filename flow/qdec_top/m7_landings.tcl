# The M7 pitch is an eighth of the column pitch, so every tile sees its M7
# straps at the same places along its M6 supply pins. A quarter left the
# banks at the east edge 3.5% below the supply.
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdec_tile"} {
    set tile [$inst getMaster]
    lappend tile_x [lindex [$inst getLocation] 0]
  }
}
set tile_x [lsort -integer -unique $tile_x]
set tile_column_pitch [expr {double([lindex $tile_x 1] - [lindex $tile_x 0]) / $dbu}]
set m7_pitch [expr {$tile_column_pitch / 8}]

set pin_left ""
set pin_right ""
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] ne "POWER"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set pin_left [expr {$pin_left eq "" ? [$box xMin] : min($pin_left, [$box xMin])}]
        set pin_right [expr {$pin_right eq "" ? [$box xMax] : max($pin_right, [$box xMax])}]
      }
    }
  }
}

# The pairs that fit over the pins are centred on them.
set m7_width 0.544
set m7_spacing 0.16
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set pin_span [expr {double($pin_right - $pin_left) / $dbu}]
set landings [expr {int(($pin_span - $m7_pair) / $m7_pitch) + 1}]
if {$landings < 2} {
  error "M7 landings: only $landings M7 pair lands on each tile"
}
set first_landing [expr {double([lindex $tile_x 0] + $pin_left) / $dbu \
  + ($pin_span - ($landings - 1) * $m7_pitch - $m7_pair) / 2}]
