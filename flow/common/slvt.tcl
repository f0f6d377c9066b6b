# SLVT ON THE SLOWEST PATHS

# The fast grade puts SLVT only where a path needs it. Every cell on the worst
# path to an endpoint whose slack at the slow corner is below SLVT_SLACK_PS
# takes the SLVT twin of its master, with the same footprint, so placement
# and routing are unchanged. Registers, clock gates and the clock tree keep
# their Vt. Timing is read again after each round, and the rounds stop when
# no path below the bar has a cell left to swap or the SLVT cells would pass
# SLVT_SHARE of all cells. The functional view is used, as at sign-off.
set slvt_block [ord::get_db_block]
set slvt_db [ord::get_db]
set slvt_bar $::env(SLVT_SLACK_PS)
set slvt_share $::env(SLVT_SHARE)
set slvt_corner [lindex $::env(CORNERS) 0]

proc slvt_leakage {corner} {
  with_output_to_variable power {
    report_power -scene $corner
  }
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "slvt: no total in the power report"
  }
  return $leakage
}

proc slvt_is_swappable {master} {
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name] || [string match DLL* $name]} {
    return 0
  }
  return [regexp {_ASAP7_75t_[LR]$} $name]
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set cells 0
set slvt 0
foreach inst [$slvt_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isFixed] && [string match TAPCELL* $name]} {
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set limit [expr {int($slvt_share * $cells)}]
set leakage_before [slvt_leakage $slvt_corner]
set wns_before [worst_slack -max -scene $slvt_corner]
set paths_before [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slvt_bar -scene $slvt_corner -sort_by_slack]
set below_before [llength $paths_before]
set endpoints_before [lmap path $paths_before {
  format "  %7.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}]

set swapped {}
set round 0
while {$slvt < $limit} {
  incr round
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slvt_bar -scene $slvt_corner -sort_by_slack]
  set chosen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$slvt_block findInst [get_full_name [get_property $pin instance]]]
      if {$inst ne "NULL" && [slvt_is_swappable [$inst getMaster]]} {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name inst} $chosen {
    if {$slvt >= $limit} {
      break
    }
    set twin [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    set master [$slvt_db findMaster $twin]
    if {$master eq "NULL"} {
      error "slvt: no master $twin"
    }
    lappend swapped "$name [[$inst getMaster] getName] $twin"
    $inst swapMaster $master
    incr slvt
  }
}

set wns_after [worst_slack -max -scene $slvt_corner]
set below_after [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slvt_bar -scene $slvt_corner]]
set leakage_after [slvt_leakage $slvt_corner]

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set report [open $::env(REPORTS_DIR)/5_1_grt_slvt.rpt w]
puts $report [format "SLVT: bar %.1f ps at %s, %d rounds, %d cells swapped, %d of %d cells SLVT (%.1f%%, cap %.1f%%)" \
  $slvt_bar $slvt_corner $round [llength $swapped] $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt_share}]]
puts $report [format "endpoints below the bar: %d before, %d after" $below_before $below_after]
puts $report [format "functional setup WNS: %.1f ps before, %.1f ps after" $wns_before $wns_after]
puts $report [format "leakage at %s: %.4g W before, %.4g W after" $slvt_corner $leakage_before $leakage_after]
puts $report "ENDPOINTS BELOW THE BAR BEFORE THE SWAP"
puts $report [join $endpoints_before "\n"]
puts $report "SWAPPED CELLS, with the master before and after"
foreach entry [lsort $swapped] {
  puts $report "  $entry"
}
close $report
puts [format "slvt: %d cells swapped, %.1f%% SLVT, WNS %.1f -> %.1f ps" \
  [llength $swapped] [expr {100.0 * $slvt / $cells}] $wns_before $wns_after]
