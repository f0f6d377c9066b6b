# Procedures of the spine ECO: the spine's nets, found in the database, and
# the spine's routing rule, taken from the technology LEF.

# SPINE NETS

# The spine starts at the buffer beside the clk pin. Each net of the path is
# followed through the buffers that it drives, down to the tiles' clock pins
# and to the strip feeds, where the tree builder's leaf trees begin: a net
# that carries the tree builder's own rule is such a leaf tree, and is left
# out. The spine script draws the spine with one cell, so a net that another
# cell drives on the way, such as the balancing buffers at the strip feeds,
# is passed through but is no spine net. The spine script builds six nets
# and one for each tile: the count is checked against that.
proc spine_is_tree_rule {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [string match CTS_* [$rule getName]]}]
}

proc spine_output_net {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $outputs] != 1} {
    error "spine: [$inst getName] has [llength $outputs] driven outputs"
  }
  return [lindex $outputs 0]
}

proc spine_is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [$master getName]]}]
}

# Returns a dict: spine (net names), passed (other nets on the way), tiles
# (tile clock pins reached), feeds (buffers where leaf trees begin).
proc spine_find {block spine_cell} {
  set port [$block findBTerm clk]
  if {$port eq "NULL"} {
    error "spine: no clk port"
  }
  set first {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend first [$iterm getInst]
    }
  }
  if {[llength $first] != 1 || [[[lindex $first 0] getMaster] getName] ne $spine_cell} {
    error "spine: the clk port drives [llength $first] cells, not one $spine_cell"
  }
  set queue [list [spine_output_net [lindex $first 0]]]
  set spine {}
  set passed {}
  set tiles {}
  set feeds {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getSigType] ne "CLOCK"} {
      error "spine: [$net getName] on the clock path is not a clock net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[[$driver getMaster] getName] eq $spine_cell} {
      lappend spine [$net getName]
    } else {
      lappend passed [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend tiles "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[spine_is_buffer $master]} {
        set next [spine_output_net $inst]
        if {[spine_is_tree_rule $next]} {
          lappend feeds [$inst getName]
        } else {
          lappend queue $next
        }
      } else {
        error "spine: [$net getName] drives [$inst getName] ([$master getName]), neither a buffer nor a block"
      }
    }
  }
  set expected [expr {6 + [llength $tiles]}]
  if {[llength $spine] != $expected} {
    error "spine: found [llength $spine] spine nets, the spine script builds $expected ([llength $tiles] tiles)"
  }
  return [dict create spine $spine passed $passed tiles $tiles feeds $feeds]
}

# ROUTING RULE FROM THE TECHNOLOGY LEF

# For each layer: the minimum width and spacing, the widths that the layer
# allows (LEF58_WIDTHTABLE) and the spacing that each width needs
# (SPACINGTABLE PARALLELRUNLENGTH, the column for no parallel run).
proc spine_lef_layers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set layers [dict create]
  set layer ""
  set in_table 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      dict set layers $layer [dict create widths {} spacings {}]
      set in_table 0
      continue
    }
    if {$layer eq ""} {
      continue
    }
    if {[regexp "^END\\s+$layer\$" $line]} {
      set layer ""
      continue
    }
    if {[regexp {^WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
      dict set layers $layer width $value
    } elseif {[regexp {^SPACING\s+([0-9.]+)\s*;} $line -> value]} {
      dict set layers $layer spacing $value
    } elseif {[regexp {WIDTHTABLE\s+([0-9. ]+?)\s*;} $line -> values]} {
      dict set layers $layer widths $values
    } elseif {[regexp {^SPACINGTABLE} $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^WIDTH\s+([0-9.]+)\s+([0-9.]+)\s*(;?)} $line -> from value end]} {
      set rows [dict get $layers $layer spacings]
      dict set layers $layer spacings [linsert $rows end [list $from $value]]
      if {$end eq ";"} {
        set in_table 0
      }
    }
  }
  return $layers
}

# The rule doubles the width and the spacing. Where the layer allows only
# some widths, the width is the narrowest allowed at or above double, and
# the spacing is what the spacing table asks for that width, if more. The
# kind "spaced" keeps the minimum width and doubles the spacing alone.
proc spine_rule {lef layer_names kind} {
  set layers [spine_lef_layers $lef]
  set rule {}
  foreach name $layer_names {
    if {![dict exists $layers $name width] || ![dict exists $layers $name spacing]} {
      error "spine: the technology LEF gives no width or spacing for $name"
    }
    set entry [dict get $layers $name]
    set min_width [dict get $entry width]
    set width [expr {$kind eq "spaced" ? $min_width : 2 * $min_width}]
    set allowed [dict get $entry widths]
    if {$kind ne "spaced" && [llength $allowed]} {
      set fits [lsort -real [lmap value $allowed {expr {$value >= $width - 1e-6 ? $value : [continue]}}]]
      if {![llength $fits]} {
        error "spine: $name allows no width of $width um or more"
      }
      set width [lindex $fits 0]
    }
    set spacing [expr {2 * [dict get $entry spacing]}]
    foreach row [dict get $entry spacings] {
      lassign $row from value
      if {$width >= $from - 1e-6 && $value > $spacing} {
        set spacing $value
      }
    }
    lappend rule [list $name $min_width $width [dict get $entry spacing] $spacing]
  }
  return $rule
}

# WIRES

# Length, layers and widths of a net's routed segments, vias left out.
proc spine_wire_summary {net dbu} {
  set lengths [dict create]
  set widths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $widths]
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set long [expr {max([$shape getDX], [$shape getDY])}]
    set narrow [expr {min([$shape getDX], [$shape getDY])}]
    dict incr lengths $layer $long
    if {![dict exists $widths $layer] || $narrow < [dict get $widths $layer]} {
      dict set widths $layer $narrow
    }
  }
  return [list $lengths $widths]
}
