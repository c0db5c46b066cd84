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
set ::lane_offset [expr { [clock_lane_tree_insertion] - $::env(CLOCK_ROUTE_LANE_BIAS) * $late }]

# sinks of dsp_clk by the cell that drives them, each with what turns its arrival on
# global routes into its insertion once routed: register and SRAM clock pins, and the
# lanes' clock pins with their own tree added
proc leaf_groups {} {
  set groups {}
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
        dict lappend groups [$driver getName] [list [sta::db_to_sta_pin $iterm] rise $::lane_offset]
      } elseif { [$master isBlock] || [$master isSequential] } {
        set edge [expr { [clock_is_falling $inst] ? "fall" : "rise" }]
        dict lappend groups [$driver getName] [list [sta::db_to_sta_pin $iterm] $edge \
          [set ::${edge}_offset]]
      } else {
        set output [clock_output_net $inst]
        if { $output ne "NULL" } {
          lappend nets $output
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

# Pads go in over a few passes. Each pass rounds the shortfall to whole pads,
# leaving a leaf unpadded below six tenths of a pad, and takes the delay of one pad
# from what the last pass gained, since a pad also slows the edge into its leaf.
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
    set count [expr { int(floor(($::target - $mean) / $step + 0.4)) }]
    if { $count <= 0 } {
      continue
    }
    set inst [$block findInst $leaf]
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
    dict set padded $leaf [list $mean $count]
    incr total_pads $count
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

# the pads move the early registers' clocks, so setup and hold are repaired again
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 895 [format "leaf balance: setup WNS %.1f (slow), hold WNS %.1f (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
