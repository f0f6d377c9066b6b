source [file join [file dirname [info script]] .. common before_cts.tcl]

# SRAM CLOCK PINS

# The tree builder would put the SRAMs on the tiles' macro tree, which is
# balanced to the tiles' insertion delay, and clock them well before the
# registers beside them. Their clock pins are taken off the clock here and
# joined to the register tree after it is built.
set block [ord::get_db_block]
set ::ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::ram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::ram_clock_pins] SRAM clock pins held back"

source [file join [file dirname [info script]] clock_spine.tcl]
