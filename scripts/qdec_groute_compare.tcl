set platform $::env(PLATFORM_DIR)
set grt_db $::env(COMPARE_GRT_DB)
set grt_sdc $::env(COMPARE_GRT_SDC)
set routed_def $::env(COMPARE_ROUTED_DEF)
set extracted_spef $::env(COMPARE_SPEF)
set signoff_report $::env(COMPARE_SIGNOFF_REPORT)
set tile_library $::env(COMPARE_TILE_LIB)
set work $::env(COMPARE_WORK)
set net_count [expr {[info exists ::env(COMPARE_NETS)] ? $::env(COMPARE_NETS) : 200}]
set path_count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 5}]
set cross_um [expr {[info exists ::env(COMPARE_CROSS_UM)] ? $::env(COMPARE_CROSS_UM) : 100.0}]
set settings [expr {[info exists ::env(COMPARE_SETTINGS)] ? $::env(COMPARE_SETTINGS) : ""}]

foreach input [concat $grt_db $grt_sdc $routed_def $extracted_spef $signoff_report $tile_library $settings] {
  if {![file isfile $input]} {
    error "groute compare: $input is missing"
  }
}
file mkdir $work

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round(($fraction) * ([llength $sorted] - 1)))}]]
}

proc dict_value {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# LIBRARIES AND DATABASE

foreach vt {L R} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $tile_library
read_db $grt_db
read_sdc $grt_sdc
source $platform/setRC.tcl
if {$settings ne ""} {
  source $settings
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE

# Layers are compared on the stored routes, which detailed routing followed.
# An estimate from them prices the nets higher than the flow's stage did, so
# the routes are built again with the flow's settings for the estimate.
write_global_route_segments $work/stored_segments.txt
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing -spef_file $work/estimate.spef

# Global route length by layer and vias, from the stored route segments
set global_length [dict create]
set global_vias [dict create]
set segments [open $work/stored_segments.txt]
set net ""
while {[gets $segments line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net [plain_name $line]
    dict set global_length $net {}
  } elseif {[llength $fields] == 6} {
    lassign $fields x1 y1 layer1 x2 y2 layer2
    if {$layer1 eq $layer2} {
      set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
      dict set global_length $net $layer1 [expr {[dict_value [dict_value $global_length $net {}] $layer1 0.0] + $length}]
    } else {
      set lower [lindex [lsort [list $layer1 $layer2]] 0]
      dict set global_vias $net [expr {[dict_value $global_vias $net 0] + 1}]
    }
  }
}
close $segments

# ROUTED WIRES

# Wire length by layer and via count of every routed signal net, from the
# routed DEF. Patches (RECT) carry no length.
set routed_length [dict create]
set routed_vias [dict create]
set routed_use [dict create]
set def [open $routed_def]
set in_nets 0
set net ""
set def_units 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net [plain_name $name]
    dict set routed_length $net {}
    dict set routed_vias $net 0
  }
  if {[regexp {\+ USE (\S+)} $line -> use]} {
    dict set routed_use $net $use
  }
  if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest] || [string match *RECT* $rest]} {
    continue
  }
  set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
  if {[llength $points] == 6} {
    lassign $points - x1 y1 - x2 y2
    if {$x2 eq "*"} { set x2 $x1 }
    if {$y2 eq "*"} { set y2 $y1 }
    set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($def_units)}]
    dict set routed_length $net $layer [expr {[dict_value [dict get $routed_length $net] $layer 0.0] + $length}]
  } elseif {[llength $points] == 3 && [regexp {\)\s*(\S+)\s*;?\s*$} $rest -> via] && $via ne ";"} {
    dict set routed_vias $net [expr {[dict get $routed_vias $net] + 1}]
  }
}
close $def
if {$def_units == 0 || [dict size $routed_length] == 0} {
  error "groute compare: no routed nets in $routed_def"
}

proc total_length {by_layer} {
  set total 0.0
  foreach {layer length} $by_layer {
    set total [expr {$total + $length}]
  }
  return $total
}

# NETS

# The longest signal nets by routed length. Clock nets, the spine among
# them, are left out because the tree builder and the spine script price
# them on their own layers. A routed net that the global route database
# lacks was added by the later ECOs and is counted, not compared.
set candidates {}
set eco_nets 0
dict for {net by_layer} $routed_length {
  if {[dict_value $routed_use $net SIGNAL] ne "SIGNAL"} {
    continue
  }
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    incr eco_nets
    continue
  }
  if {[$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  lappend candidates [list $net [total_length $by_layer]]
}
set selected [dict create]
foreach entry [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$net_count - 1}]] {
  dict set selected [lindex $entry 0] long
}
if {[dict size $selected] < $net_count} {
  error "groute compare: only [dict size $selected] long signal nets found, $net_count expected"
}

# PATHS

# The worst register-to-register paths of clk whose ends lie at least
# COMPARE_CROSS_UM apart, in the functional mode at the slow corner.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
proc pin_location {pin} {
  global block dbu
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set grt_worst [worst_slack -max]
set crossing_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
  if {[llength $crossing_paths] >= $path_count} {
    break
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $path startpoint_clock] eq "" || [get_full_name [get_property $path endpoint_clock]] ne "clk"
      || [get_full_name [get_property $path startpoint_clock]] ne "clk"} {
    continue
  }
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  lassign [pin_location $start] x1 y1
  lassign [pin_location $end] x2 y2
  set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {$distance < $cross_um} {
    continue
  }
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set net [get_full_name [get_nets -of_objects $pin]]
      lappend nets $net
      if {![dict exists $selected $net]} {
        dict set selected $net path
      }
    }
  }
  lappend crossing_paths [list [get_full_name $start] [get_full_name $end] [get_property $path slack] $distance $nets]
}
if {[llength $crossing_paths] == 0} {
  error "groute compare: no register path of clk crosses $cross_um um"
}

# PARASITICS

# Total capacitance (ground and coupling) and the largest resistance from
# the driver to a load, for each wanted net of a SPEF file.
proc read_spef_nets {path wanted} {
  set file [open $path]
  set text [read $file]
  close $file
  set names [dict create]
  set result [dict create]
  set section ""
  set net ""
  foreach line [split $text \n] {
    if {$line eq ""} {
      continue
    }
    set first [string index $line 0]
    if {$first eq "*"} {
      set key [lindex [split $line] 0]
      switch -- $key {
        *NAME_MAP { set section map; continue }
        *D_NET {
          set net [plain_name [lindex $line 1]]
          if {[dict exists $names $net]} {
            set net [dict get $names $net]
          }
          set section [expr {[dict exists $wanted $net] ? "conn" : "skip"}]
          set driver ""
          set loads {}
          set cap 0.0
          set edges [dict create]
          continue
        }
        *CONN { continue }
        *CAP { if {$section ne "skip"} { set section cap }; continue }
        *RES { if {$section ne "skip"} { set section res }; continue }
        *END {
          if {$section ne "skip" && $net ne ""} {
            dict set result $net [list $cap [driver_resistance $driver $loads $edges] [llength $loads]]
          }
          set section ""
          set net ""
          continue
        }
      }
      if {$section eq "map"} {
        dict set names [lindex $line 0] [plain_name [lindex $line 1]]
        continue
      }
      if {$section eq "conn"} {
        lassign $line kind node direction
        if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
          set driver $node
        } else {
          lappend loads $node
        }
      }
      continue
    }
    switch -- $section {
      cap {
        set cap [expr {$cap + [lindex $line end]}]
      }
      res {
        lassign $line - from to ohms
        dict lappend edges $from [list $to $ohms]
        dict lappend edges $to [list $from $ohms]
      }
    }
  }
  return $result
}

proc driver_resistance {driver loads edges} {
  if {$driver eq ""} {
    return 0.0
  }
  set reach [dict create $driver 0.0]
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach edge [dict_value $edges $node {}] {
      lassign $edge next ohms
      if {![dict exists $reach $next]} {
        dict set reach $next [expr {[dict get $reach $node] + $ohms}]
        lappend queue $next
      }
    }
  }
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [dict_value $reach $load 0.0])}]
  }
  return $worst
}

set estimated [read_spef_nets $work/estimate.spef $selected]
set extracted [read_spef_nets $extracted_spef $selected]
foreach net [dict keys $selected] {
  foreach {source values} [list estimate $estimated extraction $extracted routes $global_length] {
    if {![dict exists $values $net]} {
      error "groute compare: net $net is missing from the $source"
    }
  }
}

# ROUTED SLACK

set file [open $signoff_report]
set report [read $file]
close $file
set routed_worst ""
regexp {"name": "setup/func/SS",[^\}]*"text": "(-?[0-9.]+) ns} $report -> routed_worst
if {$routed_worst eq ""} {
  error "groute compare: no setup/func/SS slack in $signoff_report"
}

# TABLES

set layers {M1 M2 M3 M4 M5 M6 M7}
set table [open $work/nets.tsv w]
puts $table [join [list net kind routed_um global_um estimate_ff extracted_ff c_ratio estimate_ohm extracted_ohm r_ratio \
  routed_vias global_vias main_layer {*}[lmap layer $layers {string cat routed_ $layer}] {*}[lmap layer $layers {string cat global_ $layer}]] \t]
set ratios [dict create]
set layer_totals [dict create]
set same_layer 0.0
set routed_total 0.0
set via_ratios {}
foreach net [dict keys $selected] {
  lassign [dict get $estimated $net] estimate_c estimate_r
  lassign [dict get $extracted $net] extracted_c extracted_r
  set routed [dict get $routed_length $net]
  set global [dict get $global_length $net]
  set main M1
  foreach layer $layers {
    if {[dict_value $routed $layer 0.0] > [dict_value $routed $main 0.0]} {
      set main $layer
    }
    dict set layer_totals routed $layer [expr {[dict_value [dict_value $layer_totals routed {}] $layer 0.0] + [dict_value $routed $layer 0.0]}]
    dict set layer_totals global $layer [expr {[dict_value [dict_value $layer_totals global {}] $layer 0.0] + [dict_value $global $layer 0.0]}]
  }
  set c_ratio [expr {$estimate_c / $extracted_c}]
  set r_ratio [expr {$extracted_r > 0 ? $estimate_r / $extracted_r : 1.0}]
  set routed_um [total_length $routed]
  set global_um [total_length $global]
  foreach layer $layers {
    set same_layer [expr {$same_layer + min([dict_value $routed $layer 0.0], [dict_value $global $layer 0.0])}]
  }
  set routed_total [expr {$routed_total + $routed_um}]
  lappend via_ratios [expr {[dict_value $global_vias $net 0] / double(max(1, [dict get $routed_vias $net]))}]
  foreach group [list all $main] {
    dict lappend ratios $group,c $c_ratio
    dict lappend ratios $group,r $r_ratio
    dict lappend ratios $group,length [expr {$global_um / $routed_um}]
  }
  puts $table [join [list $net [dict get $selected $net] [format %.2f $routed_um] [format %.2f $global_um] \
    [format %.3f [expr {$estimate_c * 1e3}]] [format %.3f [expr {$extracted_c * 1e3}]] [format %.3f $c_ratio] \
    [format %.1f $estimate_r] [format %.1f $extracted_r] [format %.3f $r_ratio] \
    [dict get $routed_vias $net] [dict_value $global_vias $net 0] $main \
    {*}[lmap layer $layers {format %.2f [dict_value $routed $layer 0.0]}] \
    {*}[lmap layer $layers {format %.2f [dict_value $global $layer 0.0]}]] \t]
}
close $table

set out [open $work/summary.rpt w]
puts $out [format "nets compared %d (%d long, %d more on crossing paths), routed nets added by ECOs %d" \
  [dict size $selected] $net_count [expr {[dict size $selected] - $net_count}] $eco_nets]
puts $out "settings: setRC.tcl[expr {$settings eq {} ? {} : " then [file tail $settings]"}]"
puts $out ""
puts $out [format "%-6s %5s   %-23s %-23s %-23s" group nets "C est/ext p10 p50 p90" "R est/ext p10 p50 p90" "length grt/routed"]
foreach group [concat all $layers] {
  if {![dict exists $ratios $group,c]} {
    continue
  }
  set row [format "%-6s %5d" $group [llength [dict get $ratios $group,c]]]
  foreach kind {c r length} {
    set values [dict get $ratios $group,$kind]
    append row [format "   %6.3f %6.3f %6.3f  " [percentile $values 0.1] [percentile $values 0.5] [percentile $values 0.9]]
  }
  puts $out $row
}
puts $out ""
puts $out [format "%-6s %12s %12s %8s" layer routed_um global_um grt/routed]
foreach layer $layers {
  set routed [dict get $layer_totals routed $layer]
  set global [dict get $layer_totals global $layer]
  puts $out [format "%-6s %12.1f %12.1f %8s" $layer $routed $global \
    [expr {$routed > 0 ? [format %.3f [expr {$global / $routed}]] : "-"}]]
}
puts $out [format "routed length on the global route's own layer %.1f%%, vias grt/routed p10 %.2f p50 %.2f p90 %.2f" \
  [expr {100 * $same_layer / $routed_total}] [percentile $via_ratios 0.1] [percentile $via_ratios 0.5] [percentile $via_ratios 0.9]]
puts $out ""
puts $out [format "worst setup slack, clk and ports, slow corner: global route %.1f ps, routed (sign-off SS) %.1f ps" \
  $grt_worst [expr {$routed_worst * 1000}]]
puts $out ""
puts $out "crossing register paths at global route"
foreach entry $crossing_paths {
  lassign $entry start end slack distance nets
  set c_ratios [lmap net $nets {expr {[lindex [dict get $estimated $net] 0] / [lindex [dict get $extracted $net] 0]}}]
  puts $out [format "  %7.1f ps  %5.0f um  %s -> %s" $slack $distance $start $end]
  puts $out [format "             %d nets, C est/ext median %.3f" [llength $nets] [percentile $c_ratios 0.5]]
}
close $out
set summary [open $work/summary.rpt]
puts [read $summary]
close $summary
