# The trunk and the leaves were balanced on estimates, which read each region
# a few ps off in its own way. On the routed database every sink's arrival is
# read from extraction, and the regions and leaves that stand off the plan's
# insertion are moved toward it: each lane by a pad ahead of its gate, every
# other leaf by the size of its driver or a pad at its input. The cells go in
# here, and the router joins them in the routing step that follows.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_query.tcl]
source [file join [file dirname [info script]] parasitics_check.tcl]
read_db $::env(ECO_INPUT_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
require_parasitics "clock"
set block [ord::get_db_block]

# nominal insertion: the constraints derate every cell and wire late by the OCV
set ::late [expr { 1 + $::env(CLOCK_OCV) }]
set ::half_period [expr { [get_property [get_clocks dsp_clk] period] / 2.0 }]
set ::early_edge [expr { $::env(CLOCK_WINDOW_EARLY) / (1 - $::env(CLOCK_OCV)) }]
set ::late_edge [expr { $::env(CLOCK_WINDOW_LATE) / $::late }]
set ::centre $::env(CLOCK_TARGET_INSERTION)
set ::guard $::env(ECO_CLOCK_GUARD)
lassign $::env(ECO_LANE_INSIDE) ::lane_inside_low ::lane_inside_high

proc nominal { pin edge } {
  set arrival [get_property $pin arrival_max_$edge]
  if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
    return ""
  }
  if { $edge eq "fall" } {
    set arrival [expr { $arrival - $::half_period }]
  }
  return [expr { $arrival / $::late }]
}

# Leaves of the dsp_clk tree: the cell that drives registers or SRAMs, with those
# sinks; each lane is a leaf of its own, whose sink is its clock pin and whose
# registers lie the lane's own tree further on.
proc leaves {} {
  set found {}
  set nets [list [clock_root_net dsp_clk]]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    set driver [[clock_driver $net] getInst]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [clock_is_gate $inst] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [$master getName] eq $::env(LANE_MASTER) } {
        dict set found lane:[$inst getName] [list [list [sta::db_to_sta_pin $iterm] rise lane $driver]]
      } elseif { [$master isBlock] || [$master isSequential] } {
        set edge [expr { [clock_is_falling $inst] ? "fall" : "rise" }]
        dict lappend found [$driver getName] [list [sta::db_to_sta_pin $iterm] $edge sink $driver]
      } else {
        set output [clock_output_net $inst]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# earliest and latest nominal insertion of a leaf's registers, less the shift of
# a trial that the timer cannot see
set ::span_shift 0.0

proc span { sinks } {
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    lassign $sink pin edge kind
    set arrival [nominal $pin $edge]
    if { $arrival eq "" } {
      continue
    }
    set arrival [expr { $arrival - $::span_shift }]
    if { $kind eq "lane" } {
      set low [expr { min($low, $arrival + $::lane_inside_low) }]
      set high [expr { max($high, $arrival + $::lane_inside_high) }]
    } else {
      set low [expr { min($low, $arrival) }]
      set high [expr { max($high, $arrival) }]
    }
  }
  return [list $low $high]
}

# what a leaf keeps from the window's edges, and how far its middle is off the plan
proc score { sinks } {
  lassign [span $sinks] low high
  set margin [expr { min($low - $::early_edge, $::late_edge - $high) }]
  set offset [expr { abs(($low + $high) / 2.0 - $::centre) }]
  return [list $margin $offset]
}

# a leaf is moved only where it comes within the guard of an edge, or where a
# lane stands off the plan by more than the lanes' own tolerance
proc needs_move { name sinks } {
  lassign [score $sinks] margin offset
  if { $margin < $::guard } {
    return 1
  }
  return [expr { [string match lane:* $name] && $offset > $::env(ECO_LANE_TOLERANCE) }]
}

proc better { one other } {
  lassign $one margin_one offset_one
  lassign $other margin_other offset_other
  if { min($margin_one, $::guard) != min($margin_other, $::guard) } {
    return [expr { min($margin_one, $::guard) > min($margin_other, $::guard) }]
  }
  return [expr { $offset_one < $offset_other - 0.2 }]
}

proc leaf_table { label leaves } {
  set out [open $::env(ECO_CLOCK_REPORT).$label w]
  puts $out "leaf,master,sinks,low,high"
  set all_low 1e9
  set all_high -1e9
  dict for {name sinks} $leaves {
    lassign [span $sinks] low high
    set driver [lindex $sinks 0 3]
    puts $out [format "%s,%s,%d,%.2f,%.2f" $name [[$driver getMaster] getName] [llength $sinks] $low $high]
    set all_low [expr { min($all_low, $low) }]
    set all_high [expr { max($all_high, $high) }]
  }
  close $out
  utl::info FLW 901 [format "clock ECO %s: %d leaves, nominal insertion %.1f to %.1f ps, window %.1f to %.1f" \
    $label [dict size $leaves] $all_low $all_high $::early_edge $::late_edge]
}

# the clock input of a leaf's driver
proc leaf_input { inst } {
  if { [clock_is_gate $inst] } {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  utl::error FLW 904 "clock ECO: [$inst getName] has no clock input"
}

# A pad that gains nothing is taken out by hand: its loads go back on its input
# net. The resizer's remove_buffers would take every buffer on a bad argument.
proc drop_pad { pad } {
  set input [[leaf_input $pad] getNet]
  set output [clock_output_net $pad]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

set leaves [leaves]
leaf_table before $leaves

set sizes {}
foreach name $::env(CLOCK_LEAF_SIZES) {
  lappend sizes [[ord::get_db] findMaster $name]
}
set pad_sizes {}
foreach name $::env(ECO_PAD_SIZES) {
  lappend pad_sizes [[ord::get_db] findMaster $name]
}
set gate_sizes {}
foreach name $::env(ECO_GATE_SIZES) {
  lappend gate_sizes [[ord::get_db] findMaster $name]
}

# Regions first: where a region's sinks come within the guard of the window's
# edges, the cells of its own branch below the trunk's split (its pads, and its
# gate or tap) take the sizes that centre them, one cell at a time, twice over. The SRAM gate's region, whose branch carries pads
# from the balance on estimates, came out some 10 ps late on extraction.
proc region_sinks { leaves root } {
  set sinks {}
  dict for {name leaf} $leaves {
    if { [string match lane:* $name] } {
      continue
    }
    set driver [lindex $leaf 0 3]
    if { [region_root $driver] eq $root } {
      lappend sinks {*}$leaf
    }
  }
  return $sinks
}

# the gate or trunk tap above a cell
proc region_root { inst } {
  while { 1 } {
    if { [clock_is_gate $inst] || [string match trunk_ungated* [$inst getName]] \
      || [string match trunk_falling* [$inst getName]] } {
      return $inst
    }
    set input [leaf_input $inst]
    set driver [clock_driver [$input getNet]]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
  }
}

# the root and the trunk pads between it and the split
proc region_knobs { root } {
  set knobs [list $root]
  set inst $root
  while { 1 } {
    set driver [clock_driver [[leaf_input $inst] getNet]]
    if { $driver eq "NULL" || ![string match trunk_pad* [[$driver getInst] getName]] } {
      break
    }
    set inst [$driver getInst]
    lappend knobs $inst
  }
  return $knobs
}

proc knob_sizes { inst } {
  if { [clock_is_gate $inst] } {
    set names $::env(ECO_REGION_GATE_SIZES)
  } else {
    set names $::env(ECO_REGION_BUFFER_SIZES)
  }
  set sizes {}
  foreach name $names {
    lappend sizes [[ord::get_db] findMaster $name]
  }
  if { [lsearch -exact $sizes [$inst getMaster]] < 0 } {
    return [list [$inst getMaster]]
  }
  return $sizes
}

set ::changed {}
set roots {}
dict for {name leaf} $leaves {
  if { ![string match lane:* $name] } {
    set root [region_root [lindex $leaf 0 3]]
    if { $root ne "NULL" } {
      dict set roots [$root getName] $root
    }
  }
}
dict for {root_name root} $roots {
  # The taps of the ungated registers drive the trunk's widest nets, which the
  # router lays anew once a cell on them is resized. In a trial layout that
  # made every ungated register some 24 ps later than the sizing predicted, so
  # only the gates' regions are sized here, and the ungated leaves move one by
  # one below.
  if { ![clock_is_gate $root] } {
    continue
  }
  set sinks [region_sinks $leaves $root]
  lassign [span $sinks] low high
  set before [format "%.1f to %.1f" $low $high]
  set best [score $sinks]
  if { [lindex $best 0] >= $::guard } {
    continue
  }
  for { set round 0 } { $round < 2 } { incr round } {
    foreach knob [region_knobs $root] {
      set cell [get_cells [$knob getName]]
      unset_dont_touch $cell
      set start [$knob getMaster]
      set best_size $start
      foreach size [knob_sizes $knob] {
        $knob swapMaster $size
        set trial [score $sinks]
        if { [better $trial $best] } {
          lassign [list $trial $size] best best_size
        }
      }
      $knob swapMaster $best_size
      set_dont_touch $cell
      if { $best_size ne $start } {
        lappend ::changed [$knob getName]
      }
    }
  }
  lassign [span $sinks] low high
  utl::info FLW 906 [format "clock ECO region %s: %d sinks, %s to %.1f to %.1f ps, sizes %s" \
    $root_name [llength $sinks] $before $low $high \
    [lmap knob [region_knobs $root] { [$knob getMaster] getName }]]
}

# Each option is tried in place and timed on the extracted wires; the new pad's
# own short net has no wires yet and reads a ps or so early.
set moved 0
set pads 0
set returned_pads 0
dict for {name sinks} $leaves {
  if { ![needs_move $name $sinks] } {
    continue
  }
  set driver [lindex $sinks 0 3]
  set driver_cell [get_cells [$driver getName]]
  unset_dont_touch $driver_cell
  set current [$driver getMaster]
  if { [string match lane:* $name] } {
    set choices $gate_sizes
  } else {
    set choices $sizes
  }
  if { [lsearch -exact $choices $current] < 0 } {
    set choices [list $current]
  }

  # every driver size, and with a pad at its input where the leaf comes early
  set best_size $current
  set best_pad ""
  set best [score $sinks]
  foreach size $choices {
    $driver swapMaster $size
    set trial [score $sinks]
    if { [better $trial $best] } {
      lassign [list $trial $size] best best_size
    }
  }
  $driver swapMaster $current
  lassign [span $sinks] low high
  if { ($low + $high) / 2.0 < $::centre } {
    set input [leaf_input $driver]
    unset_dont_touch [get_nets [[$input getNet] getName]]
    lassign [clock_inst_xy $driver] x y
    set pad [clock_buffer [[lindex $pad_sizes 0] getName] [list [sta::db_to_sta_pin $input]] \
      [expr { $x - 1 }] $y eco_clock_pad]
    foreach size $choices {
      $driver swapMaster $size
      foreach pad_size $pad_sizes {
        $pad swapMaster $pad_size
        set trial [score $sinks]
        if { [better $trial $best] } {
          lassign [list $trial $size $pad_size] best best_size best_pad
        }
      }
    }
    if { $best_pad eq "" } {
      drop_pad $pad
    } else {
      $pad swapMaster $best_pad
      set_dont_touch [get_cells [$pad getName]]
      incr pads
      lappend ::changed [$pad getName]
    }
    set_dont_touch [get_nets [[$input getNet] getName]]
  } else {
    # A late leaf gives back the pad that the leaf balance put at its input,
    # where that pad feeds it alone, since the estimates on the global routes
    # read some regions earlier than extraction does. The leaf's input would
    # take the pad's place on the wire, which has no parasitics for it yet, so
    # the trial keeps the pad and takes its delay, from its input to the
    # leaf's, off every sink instead.
    set input [leaf_input $driver]
    set pad_net [$input getNet]
    set pad_driver [clock_driver $pad_net]
    if { $pad_driver ne "NULL" && [string match trunk_leaf* [[$pad_driver getInst] getName]] \
      && [llength [$pad_net getITerms]] == 2 } {
      set pad [$pad_driver getInst]
      set returned 0
      foreach size $choices {
        $driver swapMaster $size
        set at_leaf [get_property [sta::db_to_sta_pin $input] arrival_max_rise]
        set at_pad [get_property [sta::db_to_sta_pin [leaf_input $pad]] arrival_max_rise]
        set ::span_shift [expr { ($at_leaf - $at_pad) / $::late }]
        set trial [score $sinks]
        set ::span_shift 0.0
        if { [better $trial $best] } {
          lassign [list $trial $size 1] best best_size returned
        }
      }
      if { $returned } {
        unset_dont_touch [get_nets [$pad_net getName]]
        unset_dont_touch [get_nets [[[leaf_input $pad] getNet] getName]]
        unset_dont_touch [get_cells [$pad getName]]
        set upstream [[leaf_input $pad] getNet]
        drop_pad $pad
        set_dont_touch [get_nets [$upstream getName]]
        set best_pad returned
        incr returned_pads
      }
    }
  }
  $driver swapMaster $best_size
  set_dont_touch $driver_cell
  if { $best_size ne $current || $best_pad ne "" } {
    incr moved
    lappend ::changed [$driver getName]
    utl::info FLW 902 [format "clock ECO %s: %s to %s%s, margin %.1f ps, %.1f ps off the plan" \
      $name [$current getName] [$best_size getName] \
      [expr { $best_pad eq "" ? "" : ($best_pad eq "returned" ? ", leaf pad returned" : ", pad [$best_pad getName]") }] {*}$best]
  }
}
leaf_table after $leaves
utl::info FLW 903 "clock ECO: $moved leaves moved, $pads pads, $returned_pads leaf pads returned"

# Func hold is repaired in the hold steps, once the moved clocks have been
# routed and extracted.
utl::info FLW 905 [format "clock ECO: setup WNS %.1f (slow), hold WNS %.1f (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set out [open $::env(ECO_CHANGED) w]
puts $out [join $::changed \n]
close $out
write_db $::env(ECO_OUTPUT_ODB)
