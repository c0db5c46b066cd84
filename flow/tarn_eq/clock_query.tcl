proc clock_microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc clock_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# net at the output of the root multiplexer that a clock port feeds
proc clock_root_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return [clock_output_net [$iterm getInst]]
    }
  }
  utl::error FLW 872 "clock query: $port drives no cell"
}

proc clock_is_gate { inst } {
  foreach pattern $::env(CLOCK_GATE_MASTERS) {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# regional gates on a root net, and every other clock pin on it
proc clock_regions { net } {
  set gates {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [clock_is_gate [$iterm getInst]] } {
      lappend gates [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  return [dict create gates [lsort -command clock_by_name $gates] sinks $sinks]
}

# a register clocked on the falling edge
proc clock_is_falling { inst } {
  set name [[$inst getMaster] getName]
  foreach pattern $::env(CLOCK_FALLING_MASTERS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc clock_by_name { one other } {
  return [string compare -nocase [$one getName] [$other getName]]
}

# regional gates anywhere in the tree of dsp_clk
proc clock_dsp_gates {} {
  set gates {}
  set nets [list [clock_root_net dsp_clk]]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [clock_is_gate $inst] } {
        lappend gates $inst
      } elseif { [[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential] } {
        set output [clock_output_net $inst]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return [lsort -command clock_by_name $gates]
}

# the lane that a gate clocks, or NULL
proc clock_gated_lane { gate } {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq $::env(LANE_MASTER) } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the lane's own tree, late, from the middle of its Liberty table
proc clock_lane_tree_insertion {} {
  set text [read [open $::env(LANE_LIB_SLOW)]]
  set start [string first "max_clock_tree_path" $text]
  regexp {values\("([^"]*)"\)} [string range $text $start end] -> values
  set numbers [split $values ,]
  return [lindex $numbers [expr { [llength $numbers] / 2 }]]
}

proc clock_lane_pin { lane } {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [clock_driver $net]
    if { $driver ne "NULL" && [clock_is_gate [$driver getInst]] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [clock_microns $x] [clock_microns $y]]
}

proc clock_inst_xy { inst } {
  set box [$inst getBBox]
  return [list [clock_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [clock_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc clock_snap_row { y } {
  set core [[ord::get_db_block] getCoreArea]
  set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set height [$row getHeight]
  set offset [expr { [clock_dbu $y] - [$core yMin] }]
  return [clock_microns [expr { [$core yMin] + max(0, $offset / $height) * $height }]]
}

proc clock_move { inst x y } {
  $inst setLocation [clock_dbu $x] [clock_dbu $y]
  $inst setPlacementStatus PLACED
}

# the inverter on a gate's enable and the flop behind it, where each drives nothing else
proc clock_enable_cone { gate } {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  for { set depth 0 } { $depth < 2 } { incr depth } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if { [[$inst getMaster] isSequential] } {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

proc clock_sta_pin { inst mterm } {
  return [sta::db_to_sta_pin [$inst findITerm $mterm]]
}

proc clock_net_load_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

# a buffer that takes over the given load pins, placed at x y
proc clock_buffer { cell pins x y name } {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  if { ![string match *dbInst* $inst] } {
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  }
  return $inst
}

# nets of the trunk: from the root through the trunk's own cells, and on to the lane pins,
# short of the nets that the tree builder takes
proc clock_trunk_nets { trunk_cells } {
  set nets [list [clock_root_net dsp_clk]]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [lsearch -exact $trunk_cells [$inst getName]] >= 0 } {
        set output [clock_output_net $inst]
        if { [lsearch -exact $::trunk_tree_nets [$output getName]] < 0 } {
          lappend nets $output
        }
      } elseif { [clock_is_gate $inst] && [clock_gated_lane $inst] ne "NULL" } {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

# Repairs would buffer the trunk's long wires with small cells and undo its balance, so
# its nets are held, and let go only while the trunk itself is edited.
proc clock_hold_trunk { hold } {
  foreach net [clock_trunk_nets $::trunk_cells] {
    if { $hold } {
      set_dont_touch [get_nets [$net getName]]
    } else {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
