source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# DESIGN

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPLITS_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPLITS_PARASITICS)
}
source $::env(PLATFORM_DIR)/fastroute.tcl

# FIGURES

proc figures {report label} {
  puts $report [format "%s: %d slew, %d capacitance and %d fanout misses" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  foreach corner $::env(CORNERS) {
    puts $report [format "%s: %-5s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" \
      $label $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

proc cells_and_nets {block} {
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

set report [open $::env(REPORTS_DIR)/6_0_splits.rpt w]
estimate_parasitics -placement
figures $report "released top, placement estimate"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPLITS_PARASITICS)
}
figures $report "released top, extracted"

lassign [cells_and_nets $block] cells_before nets_before
remove_fillers
global_route -start_incremental

# NAMES

# The plan names cells and nets without the escapes that the database keeps
# in front of brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

proc find_net {name} {
  global block nets
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block [escaped $name]]
  }
  return [dict get $nets $name]
}

proc sequential {master} {
  return [expr {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]
    || [string match {ICG*} [$master getName]] || [string match {D?Lx*} [$master getName]]}]
}

# THE TILE ARRAY

# New cells start beside what they connect to. One that would start over the
# tile array is moved out to the array's nearest edge, since the channels
# hold no logic.
set array_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdec_tile"} {
    set box [$inst getBBox]
    if {$array_box eq ""} {
      set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $array_box x0 y0 x1 y1
      set array_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
set edge_margin [expr {3 * $dbu}]

proc start_point {x y} {
  global array_box edge_margin
  lassign $array_box x0 y0 x1 y1
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    return [list $x $y]
  }
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - $edge_margin}] $y] \
    [list [expr {$x1 - $x}] [expr {$x1 + $edge_margin}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $edge_margin}]] \
    [list [expr {$y1 - $y}] $x [expr {$y1 + $edge_margin}]]]
  return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
}

# CELLS OF THE PLAN

# Registers come as plain flops and are placed as their scan twins, which
# keep the output and its polarity, as in the released layout.
set plan [open $::env(SPLITS_PLAN)]
set lines [split [string trim [read $plan]] "\n"]
close $plan

set added {}
set registers {}
foreach line $lines {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {$kind ni {register cell}} {
    continue
  }
  lassign $fields kind name master_name x y clock
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      error "splits: register $name is a $master_name, which has no scan twin"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "splits: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lassign [start_point [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set insts $name $inst
  lappend added $inst
  if {$kind eq "register"} {
    lappend registers [list $inst $clock]
  }
}

# CONNECTIONS

foreach line $lines {
  lassign [split $line "\t"] kind name pin net_name
  if {$kind ne "connect"} {
    continue
  }
  set iterm [[dict get $insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "splits: $name has no pin $pin"
  }
  $iterm connect [find_net $net_name]
}

# Each changed endpoint takes its new cone, and the net that fed it before
# is swept below if nothing else reads it.
set detached {}
foreach line $lines {
  lassign [split $line "\t"] kind name pin net_name
  if {$kind ne "endpoint"} {
    continue
  }
  if {$name eq "-"} {
    set term [$block findBTerm [escaped $pin]]
  } else {
    set term [[dict get $insts $name] findITerm $pin]
  }
  if {$term eq "NULL"} {
    error "splits: no endpoint $name $pin"
  }
  set old [$term getNet]
  $term disconnect
  $term connect [find_net $net_name]
  if {$old ne "NULL"} {
    lappend detached [$old getName]
  }
}

# DEAD LOGIC

# Cells that only the old cones read are removed, from the endpoints back.
# Registers, macros and the tiles stay whatever they drive.
set removed {}
set queue $detached
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {[llength $drivers] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {[sequential [$inst getMaster]]} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {![$load isOutputSignal]} {
          set busy 1
        }
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$busy} {
    continue
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  dict unset insts [plain [$inst getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict unset nets [plain [$net getName]]
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
puts "splits: [llength $added] cells added, [llength $removed] removed as dead logic"

# PLACEMENT OF NEW CELLS

# Every cell of the released top is locked, so that legalization moves only
# the new ones.
proc legalize {block fresh} {
  set free [dict create]
  foreach inst $fresh {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM SUGGESTED} && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
}
legalize $block $added

# CLOCK, SCAN ENABLE AND CHAIN OF NEW REGISTERS

# A new register takes the clock leaf and the scan enable net of the nearest
# register of its module and clock, and enters that register's chain just
# ahead of it. The chains keep their clocks apart.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names [dict create]
foreach entry $registers {
  dict set new_names [[lindex $entry 0] getName] 1
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    set clocks [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_name $clock}]
    lappend scan_flops [list $inst [lindex [split [plain [$inst getName]] .] 0] $clocks {*}[center $inst]]
  }
}
foreach entry $registers {
  lassign $entry inst clock
  set module [lindex [split [plain [$inst getName]] .] 0]
  lassign [center $inst] x y
  set best ""
  set best_distance ""
  foreach flop $scan_flops {
    lassign $flop other other_module clocks other_x other_y
    if {$other_module ne $module || $clock ni $clocks} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "splits: no register of $module on $clock for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  puts [format "splits: %s on %s, chain ahead of %s, %.1f um away" [$inst getName] $clock [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# CHAIN RECORD

# The chains are traced from each scan input through the flops' scan pins,
# and through the buffers that the functional nets and hold repair put on
# the way, so the record is read from the netlist as it now stands. Inputs
# that feed a tile's chain are left to the tile's own record.
proc chain_step {net} {
  set found {}
  set ends {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend ends [plain [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$master_name eq "qdec_tile"} {
        return [list tile {}]
      } elseif {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "splits: [$net getName] reaches the scan input of [llength $found] flops"
  }
  if {[llength $found] == 1} {
    return [list flop [lindex $found 0]]
  }
  return [list end $ends]
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> port]} {
    continue
  }
  set net [$bterm getNet]
  set position 0
  while 1 {
    lassign [chain_step $net] kind value
    if {$kind eq "tile"} {
      break
    }
    if {$kind eq "end"} {
      if {"scan_out\[$port\]" ni $value} {
        error "splits: chain $port ends on [$net getName] without reaching scan_out\[$port\]"
      }
      puts "splits: chain $port has $position flops"
      break
    }
    puts $record "$port $position [$value getName]"
    incr position
    set net [[$value findITerm QN] getNet]
  }
}
close $record

# REPAIR OF NEW LOGIC

# Only the cells that the ECO brings in, and their nets, may change: every
# other cell and net is dont_touch while a repair runs. The clock and scan
# enable nets that new registers join keep their trees.
proc hold_old {block} {
  global cells_before
  set fresh_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK SE}} {
        dict set fresh_nets [$net getName] 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $fresh_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM SUGGESTED}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  return [list $held $locked]
}

# Buffers that a repair adds are fitted in by shifting their neighbours, so
# the old cells are locked in place as well.
proc release_old {held_and_locked} {
  lassign $held_and_locked held locked
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
}

proc new_cells {block} {
  global cells_before
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend fresh $inst
    }
  }
  return $fresh
}

# The first run read 62 ps less setup slack on the extracted wires of the new
# counter's carry chain than the placement estimate had given, so the repair
# on the estimate aims that much further.
set estimate_margin [expr {$::env(SETUP_SLACK_MARGIN) + 62}]

set held [hold_old $block]
estimate_parasitics -placement
figures $report "after the cone copy, placement estimate"
repair_design
repair_timing -setup -skip_cell_moves -setup_margin $estimate_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
figures $report "after repair, placement estimate"
release_old $held
legalize $block [new_cells $block]

# WIRES TO REDO

# A net whose pins changed loses its wires, so the router takes it anew.
proc unwire_changed {block nets_before} {
  lassign [cells_and_nets $block] cells nets
  set changed {}
  dict for {name pins} $nets {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $changed
}
set touched [dict create]
foreach name [unwire_changed $block $nets_before] {
  dict set touched $name 1
}
global_route -end_incremental

# REPAIR ON GLOBAL ROUTES

global_route -start_incremental
lassign [cells_and_nets $block] cells_routed nets_routed
set held [hold_old $block]
estimate_parasitics -global_routing
figures $report "after global route, global route estimate"
repair_timing -setup -skip_cell_moves -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
figures $report "after repair, global route estimate"
release_old $held
legalize $block [new_cells $block]
foreach name [unwire_changed $block $nets_routed] {
  dict set touched $name 1
}
global_route -end_incremental

# ROUTING

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_splits_drc.rpt -verbose 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
figures $report "after detailed route, extracted"

# REPAIR ON EXTRACTED WIRES

# What the estimates missed is repaired once more on the extracted wires,
# and only the changed nets are routed again.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  lassign [cells_and_nets $block] cells_routed nets_routed
  set held [hold_old $block]
  repair_timing -setup -skip_cell_moves -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
  figures $report "after repair, extracted"
  release_old $held
  legalize $block [new_cells $block]
  foreach name [unwire_changed $block $nets_routed] {
    dict set touched $name 1
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_splits_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_splits.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_splits.spef
}
figures $report "ECO top, extracted"

lassign [cells_and_nets $block] cells_after nets_after

set new_cells {}
set resized {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend new_cells [list $name [lindex $cell 0]]
  } elseif {[lindex $cell 0] ne [lindex [dict get $cells_before $name] 0]} {
    lappend resized [list $name [lindex [dict get $cells_before $name] 0] [lindex $cell 0]]
  }
}
set moved {}
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [lrange $cell 1 end] ne [lrange [dict get $cells_before $name] 1 end]} {
    lappend moved [list $name {*}[lrange [dict get $cells_before $name] 1 end] to {*}[lrange $cell 1 end]]
  }
}
puts $report [format "changes: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
  [llength $new_cells] [llength $removed] [llength $resized] [llength $moved] [dict size $touched]]
puts $report "MOVED CELLS"
foreach cell $moved {
  puts $report "  [join $cell { }]"
}
puts $report "ADDED CELLS"
foreach cell [lsort -index 0 $new_cells] {
  puts $report "  [join $cell { }]"
}
puts $report "REMOVED CELLS"
foreach cell [lsort -index 0 $removed] {
  puts $report "  [join $cell { }]"
}
puts $report "RESIZED CELLS"
foreach cell $resized {
  puts $report "  [join $cell { }]"
}
puts $report "REROUTED NETS"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts [format "splits: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
  [llength $new_cells] [llength $removed] [llength $resized] [llength $moved] [dict size $touched]]
