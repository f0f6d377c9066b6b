# SUPPLIES

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# TILE LANDINGS

source [file join [file dirname [info script]] m7_landings.tcl]
set m7_offset [expr {fmod($first_landing + $m7_width / 2 - $core_x, $m7_pitch)}]

# BUMP COLUMNS

# Bumps stand on a 50 um checkerboard from the die's lower-left corner, the
# first at half a pitch. A VDD and a VSS strap of M9 run under the middle of
# every bump column, and three more pairs between columns. M8 and M9 carry
# nothing else, so they take the kit's 2 um maximum width.
set bump_pitch 50.0
set bump_origin 25.0
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {$bump_pitch / 4}]
set m9_offset [expr {fmod($bump_origin - ($m9_width + $m9_spacing) / 2 - $core_x + $m9_pitch, $m9_pitch)}]

set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.25
set m8_offset [expr {fmod($bump_origin - ($m8_width + $m8_spacing) / 2 - $core_y + $m8_pitch, $m8_pitch)}]

# CORE GRID

# A strap's offset places its centre, and the second net of a set follows at
# one width and spacing.

# M5 and M6 feed the strips and the channels, and stop at the tiles, which
# have both layers of their own. M7 to M9 run over the whole die.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [format %.3f $m7_offset] -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [format %.3f $m8_offset]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [format %.3f $m9_offset]

# Default via arrays between M6 and M7 and between M8 and M9 break the cut
# spacing rules of the kit, so their cut pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS

define_pdn_grid -name tiles -macro -cells qdec_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins are M4 rows. The core's thin M5 straps alone left the
# banks 1.7% below the supply, so each SRAM gets M5 straps of its own, kept
# 1.3 um clear of the signal pins on its west edge.
# The core grid leaves the 6 um previous-round memory one M6 strap per rail
# and two M7 landings, and its whole current went down those two via arrays,
# so its grid carries M6 straps that every M7 strap lands on. The banks get
# half that density, because the outer bank's signals cross the inner bank
# on M6 and the full density overflowed at its pin edge.
# With SRAM_GRID_HALO_UM set, the core grid keeps that margin from every
# SRAM. In the wide top an M7 strap just off a bank's edge took vias from
# both grids, and their cuts broke the V6 spacing rule.
set sram_halo {}
if {[info exists ::env(SRAM_GRID_HALO_UM)]} {
  set sram_halo [list -halo $::env(SRAM_GRID_HALO_UM)]
}
# A close-queue SRAM, which only a derivative has, is as narrow as the
# previous-round memory and takes its density.
set sram_grids {previous_round fakeram7_64x28 1.536 banks fakeram7_256x32 3.072}
if {[[ord::get_db] findMaster fakeram7_64x21] ne "NULL"} {
  lappend sram_grids queue fakeram7_64x21 1.536
}
foreach {grid cells m6_pitch} $sram_grids {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE {*}$sram_halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 1.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.48 -pitch $m6_pitch -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

puts [format "pdn: M7 pitch %.3f um, %d landings a tile, first at %.3f um" $m7_pitch $landings $first_landing]
