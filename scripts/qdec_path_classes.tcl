# Worst setup slack by path class at the slow corner, in the functional
# view, on one stage's database. The classes follow the data flow: the
# tile's broadcast into the slots, its ports, the stream ports, the paths
# into and out of the banks, the other SRAMs, the tiles' pins at the top,
# the clock gates' enables and the clock crossings.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_STAGE).odb $::env(CLASS_STAGE).sdc
if {[info exists ::env(CLASS_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLASS_SPEF)
  }
} elseif {[string match 5_* $::env(CLASS_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $::env(CLASS_STAGE)]} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

proc path_class {start end group} {
  if {$group ne "clk"} {
    return crossing
  }
  if {[regexp {u_gate_[a-z_]+\.g_x[0-9]+\.u_icg/} $end]} {
    return gate_enable
  }
  if {[regexp {^u_queue_memory\.u_macro} $start] || [regexp {^u_queue_memory\.u_macro} $end]} {
    return queue_sram
  }
  if {[regexp {^g_bank\[[0-9]+\]\.u_bank\.u_macro/} $end]} {
    return bank_in
  }
  if {[regexp {^g_bank\[[0-9]+\]\.u_bank\.u_macro/} $start]} {
    return bank_out
  }
  foreach {pattern class} {
    {^syn_} syndrome_port
    {^cor_} correction_port
    {^g_bank|^u_previous_round.*u_ram|fakeram} sram
    {^g_tile\[[0-9]+\]\.u_tile/} tile_pin
  } {
    if {[regexp $pattern $start] || [regexp $pattern $end]} {
      return $class
    }
  }
  if {[regexp {^g_slot\[} $end]} {
    return slot_update
  }
  if {[regexp {/} $start] == 0 || [regexp {/} $end] == 0} {
    return port
  }
  return register
}

set classes [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -scene [lindex $::env(CORNERS) 0]] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    continue
  }
  set group [get_full_name $capture]
  if {[get_full_name $launch] ne $group} {
    set group crossing
  }
  set class [path_class $start $end $group]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start $end]
  }
  lassign [dict get $classes $class] count worst worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set classes $class [list $count $worst $worst_start $worst_end]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-16s %9s %10s  %s" class endpoints worst_ps "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count worst start end
  puts $report [format "%-16s %9d %10.1f  %s -> %s" $class $count $worst $start $end]
}
close $report
