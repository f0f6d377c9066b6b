# Synthesis flattens the top, so a unit's cells are found from its register
# names, then the gates whose loads all lie in one strip, and then the rest by
# the strip of most of their neighbours. Nets of large fanout, such as the
# scan enable and resets, cast no vote until the last pass.
proc strips_of_cells {block unit_strips} {
  set strip_of [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    regsub {\\?\[.*|\$.*} [lindex [split [$inst getName] .] 0] {} unit
    if {![$master isBlock] && [$master isSequential] && [dict exists $unit_strips $unit]} {
      dict set strip_of [$inst getName] [dict get $unit_strips $unit]
    }
  }

  # The scan flops have an inverted output only, so most registers drive an
  # inverter first. Where that inverter also feeds a far strip, the vote
  # below can pull it away from its register and make every path through
  # it cross the die twice. STRIP_FOLLOW_REGISTER keeps it with the register.
  if {[info exists ::env(STRIP_FOLLOW_REGISTER)] && $::env(STRIP_FOLLOW_REGISTER)} {
    foreach {name strip} $strip_of {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && ![$master isSequential]
              && [regexp {^(INV|BUF)} [$master getName]] && ![dict exists $strip_of [$inst getName]]} {
            dict set strip_of [$inst getName] $strip
          }
        }
      }
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock] || [$master isSequential] || [dict exists $strip_of $name]} {
        continue
      }
      set strips {}
      set open 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_name [[$load getInst] getName]
          if {[dict exists $strip_of $load_name]} {
            lappend strips [dict get $strip_of $load_name]
          } else {
            set open 1
          }
        }
      }
      set strips [lsort -unique $strips]
      if {!$open && [llength $strips] == 1} {
        dict set strip_of $name [lindex $strips 0]
        set changed 1
      }
    }
  }

  foreach fanout_limit {16 100000} {
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [dict exists $strip_of $name]} {
          continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} {
            continue
          }
          foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[dict exists $strip_of $other_name]} {
              dict incr votes [dict get $strip_of $other_name]
            }
          }
        }
        if {[dict size $votes] > 0} {
          set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
          dict set strip_of $name [lindex $ranked 0]
          set changed 1
        }
      }
    }
  }
  return $strip_of
}
