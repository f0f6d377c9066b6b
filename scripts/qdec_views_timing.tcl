set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set check $::env(VIEW_CHECK)
set work $::env(VIEW_WORK)
set platform $::env(PLATFORM_DIR)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set macro_libraries $::env(VIEW_MACRO_LIBS)
set report $::env(VIEW_REPORT)
set sdc constraints/${level}_${mode}.sdc
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  set sdc $::env(VIEW_CONSTRAINTS)
}

foreach input [concat $netlist $spef $sdc $macro_libraries] {
  if {![file isfile $input]} {
    error "views timing: $input is missing"
  }
}
file mkdir $work

# LIBRARIES

set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group date} $groups {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]

    # The ICG arc is conditioned on ENA or SE, and OpenSTA passes no rising
    # edge through it once either is held high, so the gated flops would go
    # untimed in shift. A run-time copy drops the condition.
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

# The top reads the tile's own view of this corner and the SRAMs' typical
# view, which its constraints derate.
foreach library $macro_libraries {
  read_liberty $library
}

# DESIGN

read_verilog $netlist
link_design $level
read_spef $spef

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "views timing: cannot read the parasitic annotation report"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The hand-off constraints are written at the setup corner, after the port
# budgets have found their reference registers on this layout.
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc -digits 4 $::env(VIEW_SDC)
}

# SUMMARY

set side [dict get {setup max hold min} $check]
set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "views timing: $level has no constrained $check path in $mode"
}
set failing {}
foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $end slack]
  if {$slack < 0} {
    lappend failing $slack
  }
}

set out [open $report w]
puts $out "$check timing of $level, mode $mode, corner $corner, $unannotated unannotated drivers"
puts $out [format "summary %s worst_slack_ps %.1f tns_ps %.1f failing_endpoints %d" $check \
  [get_property $worst slack] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
close $out

# WORST PATHS

report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins nets} -digits 1 >> $report
