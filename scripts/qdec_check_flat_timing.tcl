set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set platform $::env(PLATFORM_DIR)
set tile_netlist $::env(CHECK_TILE_NETLIST)
set top_netlist $::env(CHECK_TOP_NETLIST)
set tile_spef $::env(CHECK_TILE_SPEF)
set top_spef $::env(CHECK_TOP_SPEF)
set sdc constraints/qdec_top_${mode}.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

foreach input [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file isfile $input]} {
    error "flat timing: $input is missing"
  }
}
file mkdir $work

# LIBRARIES

# The slow corner reads SS cells, the fast corner FF cells, and the SRAMs
# have a typical view only, derated by the constraints.
set cell_corner [dict get {slow SS fast FF} $corner]
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group date} $groups {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${cell_corner}_nldm_${date}.lib*]

    # An ICG arc conditioned on ENA or SE passes no rising edge once either
    # is held high, which leaves the gated flops unclocked in shift. A run-time
    # copy drops the condition.
    if {$group eq "SEQ"} {
      set source [open $library]
      set text [read $source]
      close $source
      set library $work/[file tail $library]
      set copy [open $library w]
      puts -nonewline $copy [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
      close $copy
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# DESIGN

read_verilog $tile_netlist
read_verilog $top_netlist
link_design qdec_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == qdec_tile"] {get_full_name $cell}]]
if {[llength $tiles] == 0} {
  error "flat timing: the top has no qdec_tile instance"
}

# A tile read under a wrong path would leave its nets without parasitics,
# so the share of drivers left unannotated is recorded.
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat timing: cannot read the parasitic annotation report"
  }
  return $count
}
set drivers [unannotated]
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
set unannotated_drivers [unannotated]

# Registers of the core clock tree, found from a clock on the clk port alone,
# because in shift the mode's clock also drives the APB domain.
create_clock -name tree_probe -period 10000 [get_ports clk]
set core_sinks [all_registers -clock_pins -clock tree_probe]
delete_clock [get_clocks tree_probe]
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK

set result [open $work/result.txt w]
puts $result "session $mode $corner"
puts $result [format "unannotated_pct %.2f %d of %d drivers" [expr {100.0 * $unannotated_drivers / $drivers}] $unannotated_drivers $drivers]
# The worst slack is labelled with the worst path over every path group:
# the search returns one path a group, and the lowest of them is taken.
foreach {side name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set path_slack [get_property $path slack]
    if {$worst eq "" || $path_slack < [lindex $worst 0]} {
      set worst [list $path_slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts $result [format "%s_wns_ps %.1f none" $name $slack]
  } else {
    puts $result [format "%s_wns_ps %.1f %s to %s" $name $slack [lindex $worst 1] [lindex $worst 2]]
  }
}
# The worst path through each interface's ports, for the port budget rows
# of the targets table. A group that the mode leaves untimed says so. Each
# search is read at once, because the next one reuses the paths' memory.
foreach {group pattern} {syndrome syn_* correction cor_* apb apb_* scan scan_*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach {option ports} [list -from $inputs -to $outputs] {
      if {[llength $ports] == 0} {
        continue
      }
      foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      puts $result "port_untimed $group $name"
    } else {
      puts $result [format "port_%s_ps %.1f %s %s to %s" $name [lindex $worst 0] $group \
        [lindex $worst 1] [lindex $worst 2]]
    }
  }
}

# The worst path into the enables of the top's own clock gates, whose clock
# arrives a tree stage ahead of their registers'. The tiles' gates are
# timed inside them. A top without gates says so.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
foreach {side name} {max setup min hold} {
  set worst ""
  if {[llength $gate_enables]} {
    foreach path [find_timing_paths -to $gate_enables -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    puts $result "gate_untimed $name"
  } else {
    puts $result [format "gate_%s_ps %.1f %d gates, %s to %s" $name [lindex $worst 0] [llength $gate_enables] \
      [lindex $worst 1] [lindex $worst 2]]
  }
}

# Sorted by slack, so that the first path of each is the one that the
# worst slack above names.
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $work/hold.rpt

# HAND-OFF REPORT

# The hand-off views take this report as it is. Its summary counts every
# endpoint with negative slack once, at its worst path.
set paths [open $work/paths.rpt w]
puts $paths "flat timing of qdec_top with [llength $tiles] tiles, mode $mode, corner $corner"
foreach {side name} {max setup min hold} {
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      lappend failing $slack
    }
  }
  puts $paths [format "summary %s worst_slack_ps %.1f tns_ps %.1f failing_endpoints %d" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
}
close $paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins nets} -digits 1 >> $work/paths.rpt
}

# INSERTION AND SKEW

# Late arrivals of the rising edge, from the clk port. A tile's insertion
# counts from the top's last driver of its clock pin, so it includes the
# top's wire into the tile.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "flat timing: [get_full_name $pin] has no clock arrival"
  }
  return $time
}

set latest {0 none}
set earliest {1e9 none}
foreach pin [concat $core_sinks $macro_clocks] {
  set time [arrival $pin]
  if {$time > [lindex $latest 0]} {
    set latest [list $time [get_full_name $pin]]
  }
  if {$time < [lindex $earliest 0]} {
    set earliest [list $time [get_full_name $pin]]
  }
}
puts $result [format "insertion_ps %.1f %s" {*}$latest]
puts $result [format "skew_ps %.1f %s %s" [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]

foreach tile $tiles {
  set net [get_nets -of_objects [get_pins $tile/clk]]
  set sources [concat [get_pins -of_objects $net -filter "direction == output"] [get_ports -of_objects $net]]
  if {[llength $sources] != 1} {
    error "flat timing: the clock pin of $tile has [llength $sources] drivers"
  }
  set entry [arrival $sources]
  set tile_latest {0 none}
  foreach pin $core_sinks {
    if {[string first "$tile/" [get_full_name $pin]] == 0} {
      set time [arrival $pin]
      if {$time > [lindex $tile_latest 0]} {
        set tile_latest [list $time [get_full_name $pin]]
      }
    }
  }
  if {[lindex $tile_latest 1] eq "none"} {
    error "flat timing: no register of $tile is on the clk tree"
  }
  puts $result [format "tile_pin_arrival_ps %.1f %s" $entry $tile]
  puts $result [format "tile_insertion_ps %.1f %s %s" [expr {[lindex $tile_latest 0] - $entry}] $tile [lindex $tile_latest 1]]
}

# NET FIGURES

# Where FLAT_NETS names a file of top-level nets, one a line, the slew at
# each net's driver and the worst slew at its leaf loads, inside a tile
# where the net enters one, go into nets.txt for the record. They are not
# judged here.
if {[info exists ::env(FLAT_NETS)] && $::env(FLAT_NETS) ne ""} {
  set source [open $::env(FLAT_NETS)]
  set names [split [string trim [read $source]] \n]
  close $source
  # A load on a tile's port is followed to the leaf pins inside the tile.
  proc leaf_loads {net seen} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet $name]
        if {[llength $inner]} {
          lappend loads {*}[leaf_loads $inner $seen]
        }
      } else {
        lappend loads $pin
      }
    }
    return $loads
  }
  set figures [open $work/nets.txt w]
  foreach name $names {
    set net [get_nets $name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads [leaf_loads $net [dict create]]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      error "flat timing: net $name has [llength $drivers] drivers and [llength $loads] loads"
    }
    set load_slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    puts $figures [format "%s driver_slew_ps %.1f load_slew_ps %.1f driver_arrival_ps %.1f" $name \
      [get_property $drivers slew_max] $load_slew [arrival $drivers]]
  }
  close $figures
}

puts $result "complete [llength $core_sinks] registers [llength $macro_clocks] macros"
close $result
