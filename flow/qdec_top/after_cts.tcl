# SRAM CLOCK PINS

# Each SRAM joins the leaf net of the register nearest to its clock pin, so
# that it is clocked with the logic that reads and writes it. An SRAM's clock
# pin loads a leaf like a dozen registers, so no leaf takes two, and the
# leaf's driver is swapped for the strongest tree buffer, which keeps the
# leaf's clock-pin slew within the limit.
set block [ord::get_db_block]

# Leaves behind a clock gate are left out, so that no SRAM clock is gated.
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      dict set gated_nets [$net getName] 1
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
}

set registers {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]
      && ![dict exists $gated_nets [[$iterm getNet] getName]]} {
    lappend registers $iterm
  }
}
set ram_leaves [dict create]
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach entry $::ram_clock_pins {
  lassign $entry inst_name clock_net
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach register $registers {
    if {[dict exists $ram_leaves [[$register getNet] getName]]} {
      continue
    }
    lassign [$register getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf [$nearest getNet]
  $iterm connect $leaf
  dict set ram_leaves [$leaf getName] 1
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $leaf_master
    }
  }
  puts [format "clock tree: %s on %s, %.1f um away" $inst_name [$leaf getName] [expr {$best / 1000.0}]]
}

# STRIP BALANCE

# The strips' leaf trees are shallower than the tiles' own trees, so each
# strip's feed takes buffers until its registers arrive, on average, with the
# tiles' registers. Those are not seen here, and their mean is taken as each
# tile pin's arrival plus the middle of the slow view's shortest and longest
# clock path at the pin's slew.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set library [open [lsearch -inline $::env(SLOW_LIB_FILES) *qdec_tile_slow.lib]]
set view [read $library]
close $library
set clock_pin [string first {pin("clk")} $view]
set tables {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set start [string first "timing_type : $kind;" $view $clock_pin]
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $view -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $view -> slews
  lappend tables [list [split $slews ,] [split $values ,]]
}

proc table_value {table slew} {
  lassign $table slews values
  set index 1
  while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
    incr index
  }
  set x0 [lindex $slews [expr {$index - 1}]]
  set x1 [lindex $slews $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc mean_pin_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}

set tile_total 0.0
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == qdec_tile"] -filter "name == clk"]
foreach pin $tile_pins {
  set slew [get_property $pin slew_max]
  set inside 0.0
  foreach table $tables {
    set inside [expr {$inside + [table_value $table $slew] / 2}]
  }
  set arrival [get_property $pin arrival_max_rise]
  set tile_total [expr {$tile_total + $arrival + $inside}]
  puts [format "clock tree: %s/clk at %.1f ps, registers about %.1f ps later" [get_full_name $pin] $arrival $inside]
}
set tile_mean [expr {$tile_total / [llength $tile_pins]}]

dict for {strip names} $::clock_strip_sinks {
  set tap [get_pins clock_strip_${strip}_buffer/A]
  set location [[$block findInst clock_strip_${strip}_buffer] getLocation]
  set mean [mean_pin_arrival $names]
  set start_mean $mean
  set step 0.0
  set added 0
  while {$added < 24 && $tile_mean - $mean > $step / 2} {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $tap \
      -location [lmap value $location {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
      -buffer_name clock_strip_delay -net_name clock_strip_delay
    incr added
    estimate_parasitics -placement
    set before $mean
    set mean [mean_pin_arrival $names]
    set step [expr {$mean - $before}]
  }
  puts [format "clock tree: %s strip delayed by %d %s, mean arrival %.1f against %.1f in the tiles (was %.1f)" \
    $strip $added $::env(CLOCK_DELAY_CELL) $mean $tile_mean $start_mean]
}

# APB CLOCK DELAY

# In shift the tester drives clk and pclk from one clock, and the capture
# cycles time the bridge's crossings and the APB ports against the core
# tree. The small APB tree would launch several hundred picoseconds before
# the core tree captures, so a chain of tree buffers after the pclk port
# delays it to the mean arrival of the core registers. The chain stops a
# buffer short, because the extracted core tree arrives about 30 ps before
# its estimate here, and the crossings in both directions need hold margin.

proc mean_clock_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && ![string match *INF* $arrival]} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

set pclk_port [$block findBTerm pclk]
set pclk_net [$pclk_port getNet]
set root_cell ""
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_cell [[[$iterm getInst] getMaster] getName]
  }
}
set pin_box [$pclk_port getBBox]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set chain_y [expr {[[$block getCoreArea] yMax] / 1000.0 - 3.0}]

set core_mean [mean_clock_arrival clk]
set apb_mean [mean_clock_arrival pclk]
set start_gap [expr {$core_mean - $apb_mean}]
set added 0
while {$added < 40} {
  set before $apb_mean
  set buffer [insert_buffer -buffer_cell $root_cell -net $pclk_net -buffer_name pclk_delay \
    -net_name pclk_delay -location [list $chain_x $chain_y]]
  incr added
  estimate_parasitics -placement
  set apb_mean [mean_clock_arrival pclk]
  set step [expr {$apb_mean - $before}]
  if {$core_mean - $apb_mean < 2 * $step} {
    break
  }
}
puts [format "clock tree: pclk delayed by %d %s, mean arrival %.1f against %.1f on clk (gap was %.1f)" \
  $added $root_cell $apb_mean $core_mean $start_gap]

# CROSSING INPUTS

# With both trees on one tester clock in shift, the bridge's crossings are
# timed for hold in both directions, with about a clock-to-output of margin
# at the fast corner, less the spread of the core tree. Each register at a
# crossing takes a buffer on D, and the transfer words into the core, whose
# registers lie farthest down the core tree, take three. The synchronizers'
# first stages take two, because the north strip, where the bridge sits,
# arrives a few picoseconds after the APB tree at the fast corner. dont_touch
# keeps them from timing repair, which would remove them as unneeded buffers.
# CROSSING_SYNC_BUFFERS changes the first stages' count for a floorplan
# whose north strip lies farther down the core tree.
set sync_buffers [expr {[info exists ::env(CROSSING_SYNC_BUFFERS)] ? $::env(CROSSING_SYNC_BUFFERS) : 2}]
set crossing_inputs [list \
  u_bridge.u_*_sync.first_stage* $sync_buffers \
  u_bridge.apb_prdata* 1 \
  u_bridge.apb_error* 1 \
  u_bridge.req_write* 3 \
  u_bridge.req_addr* 3 \
  u_bridge.req_wdata* 3]
foreach {pattern count} $crossing_inputs {
  foreach inst [get_cells $pattern] {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [get_full_name $inst]/D] \
        -buffer_name crossing_hold -net_name crossing_hold
    }
  }
}
set_dont_touch [get_cells crossing_hold*]

source [file join [file dirname [info script]] .. common after_cts.tcl]
