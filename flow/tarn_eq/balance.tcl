source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# clock nets below a net, through buffers and inverters, down to the leaves
proc tree_nets { net } {
  set nets [list $net]
  set index 0
  while { $index < [llength $nets] } {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isSequential] } {
        continue
      }
      if { [[$inst getMaster] getType] ne "CORE" || [clock_is_gate $inst] } {
        continue
      }
      set output [clock_output_net $inst]
      if { $output ne "NULL" } {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Late insertion at the slow corner, by region: the mean over the region's clock pins,
# and for a lane its pin plus the lane's own tree from its Liberty.
proc region_sinks { net } {
  set pins {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Mean late arrival of the clock edge that the pins take: a falling edge counts
# from the source's falling edge, half a period after the rising one.
proc mean_arrival { pins { edge rise } } {
  set total 0.0
  set count 0
  set offset 0.0
  if { $edge eq "fall" } {
    set offset [expr { [get_property [get_clocks dsp_clk] period] / 2.0 }]
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_$edge]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    set total [expr { $total + $arrival - $offset }]
    incr count
  }
  if { $count == 0 } {
    return 0.0
  }
  return [expr { $total / $count }]
}

# The tree is kept as built: the repairs that follow would otherwise size and swap its
# cells for data paths, and the balance below would be lost.
foreach root [list [clock_root_net dsp_clk] [clock_root_net mac_clk]] {
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
}
foreach gate [clock_dsp_gates] {
  set_dont_touch [get_cells [$gate getName]]
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the leaf buffer
# nearest to it, so it is clocked with the read registers.
if { [info exists ::trunk_sram_pins] && [llength $::trunk_sram_pins] > 0 } {
  set gate [$block findInst $::trunk_sram_gate]
  set leaves {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        lappend leaves $net
        break
      }
    }
  }
  set register_mean [mean_arrival [region_sinks [[$gate findITerm GCLK] getNet]]]
  foreach entry $::trunk_sram_pins {
    lassign $entry name mterm
    set sram [$block findInst $name]
    set iterm [$sram findITerm $mterm]
    lassign [clock_iterm_xy $iterm] pin_x pin_y
    set best NULL
    set best_distance 1e30
    foreach net $leaves {
      lassign [clock_inst_xy [[clock_driver $net] getInst]] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    # Fed from the leaf's own input the SRAM comes late, from its own wire and pin, and
    # from a level higher it may come early, so the level nearer the registers is kept.
    set leaf [[clock_driver $best] getInst]
    set levels {}
    set net $best
    for { set level 0 } { $level < 2 } { incr level } {
      set driver [[clock_driver $net] getInst]
      if { [clock_is_gate $driver] } {
        break
      }
      foreach driver_iterm [$driver getITerms] {
        if { [$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL" } {
          set net [$driver_iterm getNet]
        }
      }
      lappend levels $net
    }
    $iterm connect [lindex $levels 0]
    set buffer [clock_buffer [[$leaf getMaster] getName] [list [sta::db_to_sta_pin $iterm]] \
      [expr { $pin_x + 1 }] $pin_y trunk_sram]
    set buffer_input [$buffer findITerm A]
    set parent [lindex $levels 0]
    set best_error 1e30
    foreach net $levels {
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
      set error [expr { abs([mean_arrival [list [sta::db_to_sta_pin $iterm]]] - $register_mean) }]
      if { $error < $best_error } {
        set best_error $error
        set parent $net
      }
    }
    $buffer_input disconnect
    $buffer_input connect $parent
    set_dont_touch [get_cells [$buffer getName]]
    utl::info FLW 873 [format "balance: %s on %s, %.1f ps from its registers' mean" $name \
      [$parent getName] $best_error]
  }
}

# A gate whose registers all take the falling edge is measured on that edge.
proc region_edge { net } {
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![clock_is_falling $inst] } {
        return rise
      }
    }
  }
  return fall
}

# Each region: the cell its branch enters by, its clock pins, and what is added to their
# mean. For a lane that is its own tree, less the amount by which the estimate here reads
# the lane branches later than the rest once routed.
set lane_tree [expr { [clock_lane_tree_insertion] - $::env(CLOCK_LANE_BIAS) * (1 + $::env(CLOCK_OCV)) }]
set regions {}
foreach gate [clock_dsp_gates] {
  set lane [clock_gated_lane $gate]
  if { $lane ne "NULL" } {
    dict set regions [$lane getName] [list $gate [list [sta::db_to_sta_pin [clock_lane_pin $lane]]] \
      $lane_tree]
  } else {
    set net [[$gate findITerm GCLK] getNet]
    dict set regions [$gate getName] [list $gate [region_sinks $net] 0.0 [region_edge $net]]
  }
}
set tap [$block findInst [lindex [lsearch -inline -all $::trunk_cells trunk_ungated*] 0]]
dict set regions ungated [list $tap [region_sinks [clock_output_net $tap]] 0.0]
set falling_taps [lsearch -inline -all $::trunk_cells trunk_falling*]
if { [llength $falling_taps] > 0 } {
  set tap [$block findInst [lindex $falling_taps 0]]
  dict set regions falling [list $tap [region_sinks [clock_output_net $tap]] 0.0 fall]
}

proc region_insertion { entry } {
  lassign $entry - pins offset edge
  if { $edge eq "" } {
    set edge rise
  }
  return [expr { [mean_arrival $pins $edge] + $offset }]
}

proc measure { regions } {
  estimate_parasitics -placement
  set result {}
  dict for {name entry} $regions {
    dict set result $name [region_insertion $entry]
  }
  return $result
}

proc report_regions { title insertions } {
  puts $title
  dict for {name value} $insertions {
    puts [format "  %-24s %7.1f ps" $name $value]
  }
}

# The estimates on placement read the trees later than extraction does once they are
# routed, so the balance aims above the plan's insertion by that bias.
set target [expr { ($::env(CLOCK_TARGET_INSERTION) - $::env(CLOCK_TREE_MARGIN) \
  + $::env(CLOCK_ESTIMATE_BIAS)) \
  * (1 + $::env(CLOCK_OCV)) }]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set insertions [measure $regions]
report_regions "balance: late insertion by region before trimming, target $target ps" $insertions

clock_hold_trunk 0

# pads undone when they overshoot
proc remove_pad { pad } {
  set input NULL
  set output NULL
  foreach iterm [$pad getITerms] {
    if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  unset_dont_touch [get_cells [$pad getName]]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $pad } {
      set load [get_cells [[$iterm getInst] getName]]
      unset_dont_touch $load
      $iterm disconnect
      $iterm connect $input
      set_dont_touch $load
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Common trim at the root first, up to the target, then pads on the regions that
# lag. The kit's buffers pass the falling edge a few ps slower than the rising
# one, so the root stages also move the falling-edge region, which is measured
# on its own edge after them.
set root [clock_root_net dsp_clk]
set mux [[clock_driver $root] getInst]
lassign [clock_inst_xy $mux] mux_x mux_y
set stages 0
while { $stages < $::env(TRUNK_PAD_LIMIT) } {
  set latest [tcl::mathfunc::max {*}[dict values [measure $regions]]]
  if { $latest > $target - $tolerance } {
    break
  }
  set loads [clock_net_load_pins $root]
  foreach load $loads {
    unset_dont_touch [get_cells -of_objects $load]
  }
  set trim [clock_buffer $::env(TRUNK_BUFFER) $loads $mux_x [expr { $mux_y + 4 }] trunk_trim]
  foreach load $loads {
    set_dont_touch [get_cells -of_objects $load]
  }
  set_dont_touch [get_cells [$trim getName]]
  lappend ::trunk_cells [$trim getName]
  incr stages
}

# region pads, up to the latest region
set pads 0
set latest [tcl::mathfunc::max {*}[dict values [measure $regions]]]
dict for {name entry} $regions {
  set entry_inst [lindex $entry 0]
  set value [region_insertion $entry]
  for { set round 0 } { $round < $::env(TRUNK_PAD_LIMIT) } { incr round } {
    if { $value > $latest - $tolerance } {
      break
    }
    set pin [clock_sta_pin $entry_inst [expr { [clock_is_gate $entry_inst] ? "CLK" : "A" }]]
    lassign [clock_inst_xy $entry_inst] x y
    unset_dont_touch [get_cells [$entry_inst getName]]
    set pad [clock_buffer $::env(TRUNK_PAD_BUFFER) [list $pin] [expr { $x + $round + 1 }] $y \
      trunk_pad]
    set_dont_touch [get_cells [$entry_inst getName]]
    set_dont_touch [get_cells [$pad getName]]
    estimate_parasitics -placement
    set padded [region_insertion $entry]
    # no region passes the latest, since the leaves are only padded up later
    if { $padded > $latest } {
      remove_pad $pad
      estimate_parasitics -placement
      break
    }
    set value $padded
    lappend ::trunk_cells [$pad getName]
    incr pads
  }
  utl::info FLW 874 [format "balance: %s at %.1f ps after %d pads" $name $value $round]
}

clock_hold_trunk 1
detailed_placement
set insertions [measure $regions]
report_regions "balance: late insertion by region after $pads region pads and $stages root stages" \
  $insertions
