set work $::env(CROSS_WORK)
set platform $::env(PLATFORM_DIR)
set netlist $::env(CROSS_NETLIST)
set spef $::env(CROSS_SPEF)
set sdc $::env(CROSS_SDC)
set macro_libraries $::env(CROSS_MACRO_LIBS)

foreach input [concat $netlist $spef $sdc $macro_libraries] {
  if {![file isfile $input]} {
    error "crossing hold: $input is missing"
  }
}
file mkdir $work

# LIBRARIES

set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group date} $groups {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${date}.lib*]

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
foreach library $macro_libraries {
  read_liberty $library
}

# DESIGN

read_verilog $netlist
link_design qdec_top
read_spef $spef

# Registers behind each clock port, found before the mode's constraints put
# one clock on both ports.
create_clock -name core_probe -period 10000 [get_ports clk]
set core_registers [all_registers -clock core_probe]
delete_clock [get_clocks core_probe]
create_clock -name apb_probe -period 10000 [get_ports pclk]
set apb_registers [all_registers -clock apb_probe]
delete_clock [get_clocks apb_probe]
if {[llength $core_registers] == 0 || [llength $apb_registers] == 0} {
  error "crossing hold: no registers behind clk or pclk"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# HOLD SLACK

# A path from the pclk pin's registers to the clk pin's loses hold slack
# one for one when clk arrives later than pclk, and the other way round.
set result [open $work/result.txt w]
puts $result [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {name from to} [list pclk_to_clk $apb_registers $core_registers clk_to_pclk $core_registers $apb_registers] {
  set paths [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "crossing hold: no timed path $name"
  }
  set worst [lindex $paths 0]
  puts $result [format "%s_hold_ps %.1f %s to %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -from $from -to $to -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $work/$name.rpt
}
close $result
