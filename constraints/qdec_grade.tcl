# SPEED GRADES

# A grade's mode files name it before they source the block's constraints,
# and the standard grade is taken when none is named. The stream ports keep
# their shares of the core period in every grade.
if {![info exists grade]} {
  set grade standard
}
set core_periods {standard 943 fast 800}
set core_period [dict get $core_periods $grade]
set syndrome_budget [expr {round(0.4 * $core_period)}]
set correction_budget [expr {round(0.5 * $core_period)}]
