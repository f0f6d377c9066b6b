# Figures of the spine at one step of the ECO, for its report. Slews and
# late arrivals are the worst over the corners loaded (the slow one), early
# arrivals the best (the fast one).
proc spine_figures {report block spine label} {
  set dbu [$block getDbUnitsPerMicron]
  puts $report "FIGURES: $label"
  foreach corner $::env(CORNERS) {
    puts $report [format "  %-5s setup WNS %7.1f ps, hold WNS %7.1f ps" $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  puts $report [format "  %-22s %8s %8s %8s %9s  %s" net "wire fF" "drv ps" "sink ps" "late ps" layers]
  foreach name $spine {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend sinks $pin
      }
    }
    with_output_to_variable text [list report_net -digits 3 $name]
    set wire_cap ?
    regexp {Wire capacitance: ([0-9.-]+)} $text -> wire_cap
    set sink_slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max}]]
    set late [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    lassign [spine_wire_summary $net $dbu] lengths widths
    set layers [join [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {double($length) / $dbu}]}] ", "]
    puts $report [format "  %-22s %8s %8.1f %8.1f %9.1f  %s" $name $wire_cap [get_property $driver slew_max] $sink_slew $late $layers]
  }
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "qdec_tile"} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  puts $report [format "  tile clock pins: late %.1f to %.1f ps, early %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "qdec_tile" && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  puts $report [format "  top clk registers: late %.1f to %.1f ps, early %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
  puts $report [format "  clock pin slew: worst %.1f ps" [tcl::mathfunc::max {*}$slews]]
  flush $report
}
