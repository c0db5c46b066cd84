source [file join [file dirname [info script]] clock_query.tcl]

# The trunk is balanced on placement estimates, which read the trees 40 to 60 ps
# late and spread the branches of one tree by up to 35 ps once routed. The global
# routes read each register within about 5 ps of extraction, less a bias that
# differs by kind of sink, so the leaves of the dsp_clk tree are evened out here:
# every leaf cell whose registers come early is padded at its input, up to the
# plan's insertion. Late leaves stay as they are, so the tree stage aims below the
# plan. The flow sources this file inside a procedure, so what the procedures
# below share is global.
set block [ord::get_db_block]
set ::half_period [expr { [get_property [get_clocks dsp_clk] period] / 2.0 }]
set ::target [expr { $::env(CLOCK_TARGET_INSERTION) * (1 + $::env(CLOCK_OCV)) }]
set late [expr { 1 + $::env(CLOCK_OCV) }]
set ::rise_offset [expr { -$::env(CLOCK_ROUTE_BIAS) * $late }]
set ::fall_offset [expr { -$::env(CLOCK_ROUTE_FALL_BIAS) * $late }]
set ::gate_offsets {}
foreach {gate bias} $::env(CLOCK_ROUTE_GATE_BIAS) {
  dict set ::gate_offsets $gate [expr { -$bias * $late }]
}
set ::lane_offset [expr { [clock_lane_tree_insertion] - $::env(CLOCK_ROUTE_LANE_BIAS) * $late }]

# Sinks of dsp_clk by the cell that drives them, each with what turns its arrival on
# global routes into its insertion once routed: register and SRAM clock pins. The
# lane pins form one group of their own, padded alike, so that they stay within a
# few ps of each other.
proc leaf_groups {} {
  set groups {}
  set nets [list [list [clock_root_net dsp_clk] $::rise_offset]]
  set index 0
  while { $index < [llength $nets] } {
    lassign [lindex $nets $index] net offset
    incr index
    set driver [[clock_driver $net] getInst]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [clock_is_gate $inst] } {
        set gate_offset $offset
        if { [dict exists $::gate_offsets [$inst getName]] } {
          set gate_offset [dict get $::gate_offsets [$inst getName]]
        }
        lappend nets [list [[$inst findITerm GCLK] getNet] $gate_offset]
      } elseif { [$master getName] eq $::env(LANE_MASTER) } {
        lappend ::lane_gates $driver
        dict lappend groups lanes [list [sta::db_to_sta_pin $iterm] rise $::lane_offset]
      } elseif { [$master isBlock] || [$master isSequential] } {
        if { [clock_is_falling $inst] } {
          set sink [list [sta::db_to_sta_pin $iterm] fall $::fall_offset]
        } else {
          set sink [list [sta::db_to_sta_pin $iterm] rise $offset]
        }
        dict lappend groups [$driver getName] $sink
      } else {
        set output [clock_output_net $inst]
        if { $output ne "NULL" } {
          lappend nets [list $output $offset]
        }
      }
    }
  }
  return $groups
}

# late arrival of a leaf's sinks, each on its own edge
proc leaf_mean { sinks } {
  set total 0.0
  set count 0
  foreach sink $sinks {
    lassign $sink pin edge offset
    set arrival [get_property $pin arrival_max_$edge]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    if { $edge eq "fall" } {
      set arrival [expr { $arrival - $::half_period }]
    }
    set total [expr { $total + $arrival + $offset }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $total / $count }]
}

proc leaf_report { label groups } {
  set values {}
  dict for {leaf sinks} $groups {
    set mean [leaf_mean $sinks]
    if { $mean ne "" } {
      lappend values $mean
    }
  }
  set values [lsort -real $values]
  utl::info FLW 893 [format "leaf balance %s: %d leaves, late insertion %.1f to %.1f ps, target %.1f" \
    $label [llength $values] [lindex $values 0] [lindex $values end] $::target]
}

# the input of a leaf cell on the clock
proc leaf_input { inst } {
  if { [clock_is_gate $inst] } {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Pads go in over a few passes. Each pass rounds the shortfall to whole pads and
# takes the delay of one pad from what the last pass gained, since a pad also slows
# the edge into its leaf.
set ::lane_gates {}
set groups [leaf_groups]
set step $::env(CLOCK_LEAF_PAD_DELAY)
set total_pads 0
for { set pass 1 } { $pass <= $::env(CLOCK_LEAF_PASSES) } { incr pass } {
  estimate_parasitics -global_routing
  leaf_report "pass $pass" $groups
  global_route -start_incremental
  set padded {}
  dict for {leaf sinks} $groups {
    set mean [leaf_mean $sinks]
    if { $mean eq "" } {
      continue
    }
    set count [expr { int(round(($::target - $mean) / $step)) }]
    if { $count <= 0 } {
      continue
    }
    if { $leaf eq "lanes" } {
      set insts $::lane_gates
    } else {
      set insts [list [$block findInst $leaf]]
    }
    foreach inst $insts {
      set input [leaf_input $inst]
      set net [get_nets [[$input getNet] getName]]
      set cell [get_cells [$inst getName]]
      lassign [clock_inst_xy $inst] x y
      for { set round 0 } { $round < $count } { incr round } {
        unset_dont_touch $net
        unset_dont_touch $cell
        set pad [clock_buffer $::env(CLOCK_LEAF_PAD_BUFFER) [list [sta::db_to_sta_pin $input]] \
          [expr { $x - $round - 1 }] $y trunk_leaf]
        set_dont_touch $cell
        set_dont_touch $net
        set_dont_touch [get_cells [$pad getName]]
        set net [get_nets [[$input getNet] getName]]
      }
      incr total_pads $count
    }
    dict set padded $leaf [list $mean $count]
  }
  detailed_placement
  global_route -end_incremental
  if { [dict size $padded] == 0 } {
    break
  }

  estimate_parasitics -global_routing
  set gained 0.0
  set added 0
  dict for {leaf entry} $padded {
    lassign $entry mean count
    set gained [expr { $gained + [leaf_mean [dict get $groups $leaf]] - $mean }]
    incr added $count
  }
  set step [expr { min(40.0, max(8.0, $gained / $added)) }]
  utl::info FLW 894 [format "leaf balance pass %d: %d pads on %d leaves, %.1f ps a pad" \
    $pass $added [dict size $padded] $step]
}
estimate_parasitics -global_routing
leaf_report "after $total_pads pads" $groups

# Last, the leaves whose earliest or latest register lies near the edge of the
# plan's window get the size of driver that centres them best. A size moves a leaf
# by a few ps, finer than a pad.
set early_edge [expr { $::env(CLOCK_WINDOW_EARLY) / (1 - $::env(CLOCK_OCV)) * $late }]
set late_edge $::env(CLOCK_WINDOW_LATE)
set guard [expr { $::env(CLOCK_LEAF_GUARD) * $late }]

proc leaf_span { sinks } {
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    lassign $sink pin edge offset
    set arrival [get_property $pin arrival_max_$edge]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    if { $edge eq "fall" } {
      set arrival [expr { $arrival - $::half_period }]
    }
    set low [expr { min($low, $arrival + $offset) }]
    set high [expr { max($high, $arrival + $offset) }]
  }
  return [list $low $high]
}

proc leaf_margin { sinks early_edge late_edge } {
  lassign [leaf_span $sinks] low high
  return [expr { min($low - $early_edge, $late_edge - $high) }]
}

set sizes {}
foreach name $::env(CLOCK_LEAF_SIZES) {
  lappend sizes [[ord::get_db] findMaster $name]
}
global_route -start_incremental
set resized 0
dict for {leaf sinks} $groups {
  if { $leaf eq "lanes" } {
    continue
  }
  lassign [leaf_span $sinks] low high
  if { $low > $early_edge + $guard && $high < $late_edge - $guard } {
    continue
  }
  set inst [$block findInst $leaf]
  set current [$inst getMaster]
  if { [lsearch -exact $sizes $current] < 0 } {
    continue
  }
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  set best $current
  set best_margin [leaf_margin $sinks $early_edge $late_edge]
  foreach size $sizes {
    if { $size eq $current } {
      continue
    }
    $inst swapMaster $size
    set margin [leaf_margin $sinks $early_edge $late_edge]
    if { $margin > $best_margin } {
      set best $size
      set best_margin $margin
    }
  }
  $inst swapMaster $best
  set_dont_touch $cell
  if { $best ne $current } {
    incr resized
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 896 "leaf balance: $resized leaf drivers resized near the window's edges"
leaf_report "after resizing" $groups

# the pads move the early registers' clocks, so setup and hold are repaired again
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 895 [format "leaf balance: setup WNS %.1f (slow), hold WNS %.1f (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
