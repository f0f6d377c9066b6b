source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# DESIGN

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]

# The constraints are read before the parasitics, because a load that is set
# after them is timed wrongly until they are read again.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}
source $::env(PLATFORM_DIR)/fastroute.tcl

# FIGURES

proc eco_figures {report label} {
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $report [format "%s: %d slew, %d capacitance and %d fanout misses" $label {*}$counts]
  foreach corner $::env(CORNERS) {
    puts $report [format "%s: %-5s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" \
      $label $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [lindex $::env(CORNERS) 0] -digits 3
  }
  puts $report "$limits\n"
  return $counts
}

proc limit_nets {} {
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [lindex $::env(CORNERS) 0]
  }
  set nets [dict create]
  foreach line [split $limits "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

proc split_net {block net length cell depth} {
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $depth == 0} {
    return
  }
  lassign [$driver getAvgXY] found x y
  set far {}
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    if {$distance > $length} {
      lappend far [list $distance $load]
    }
  }
  if {[llength $far] == 0} {
    return
  }
  set far [lsort -real -index 0 $far]
  set nearest [lindex $far 0 1]
  lassign [$nearest getAvgXY] found near_x near_y
  set pins [lmap entry $far {
    set iterm [lindex $entry 1]
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$near_x / double($dbu)}] [expr {$near_y / double($dbu)}]] \
    -buffer_name eco_split -net_name eco_split
  puts [format "ECO: %s split, %d loads beyond %d um" [$net getName] [llength $pins] $length]
  split_net $block [$nearest getNet] $length $cell [expr {$depth - 1}]
}

proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
set limit_misses [tcl::mathop::+ {*}[eco_figures $report before]]
set setup_miss [worst_slack -max]
set hold_miss [worst_slack -min]

# NOTHING TO FIX

if {$limit_misses == 0 && $setup_miss >= 0 && $hold_miss >= 0} {
  puts $report "nothing to fix: the routed database is written unchanged"
  close $report
  puts "ECO: no slew, capacitance, fanout, setup or hold miss, so the routed database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# REPAIR

lassign [layout_snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental

if {$limit_misses > 0} {
  set missed [dict create]
  foreach net [limit_nets] {
    dict set missed $net 1
  }

  # The repair would also buffer nets into the tiles that meet every limit,
  # so every other net is set dont_touch while it runs.
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $missed $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }

  # Nets that still miss are long wires across the tile array, whose
  # channels hold no cells, and the repair leaves them as they are. Each is
  # split by distance from its driver instead. The loads beyond 120 um get a
  # buffer at the nearest of them, which legalization moves to the strip
  # beside the array, and its own net is split in the same way.
  foreach net [limit_nets] {
    split_net $block $net 120 BUFx12f_ASAP7_75t_R 3
  }
}

# Timing repair moves no cell that stands, and setup repair swaps no pins, so
# that the routed netlist keeps its logic.
if {$setup_miss < 0} {
  repair_timing -setup -skip_pin_swap -skip_cell_moves
}
if {$hold_miss < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
}

# PLACEMENT OF CHANGED CELLS

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    lappend resized $inst
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Every cell that the repair left alone is locked, so that legalization
# moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO

lassign [layout_snapshot $block] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ROUTING

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

puts $report [format "changes: %d cells added, %d resized, %d removed, %d nets rerouted\n" \
  [llength $added] [llength $resized] $removed [dict size $touched]]
eco_figures $report after
puts $report "ADDED CELLS"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "RESIZED CELLS"
foreach inst $resized {
  puts $report "  [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] to [[$inst getMaster] getName]"
}
puts $report "REROUTED NETS"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts [format "ECO: %d cells added, %d resized, %d removed, %d nets rerouted" \
  [llength $added] [llength $resized] $removed [dict size $touched]]
