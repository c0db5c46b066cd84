source [file join [file dirname [info script]] clock_query.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [clock_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# the tree is sized on M5, which carries it, not on the platform's clock estimate
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set root [clock_root_net dsp_clk]
set mux [[clock_driver $root] getInst]
lassign [clock_inst_xy $mux] mux_x mux_y
set regions [clock_regions $root]

# lane gates beside their lane's clock pin, in the spine's side column
set spine_left [clock_microns [$core xMax]]
set spine_right [clock_microns [$core xMin]]
set lane_gates {}
foreach gate [dict get $regions gates] {
  set lane [clock_gated_lane $gate]
  if { $lane eq "NULL" } {
    continue
  }
  set box [$lane getBBox]
  lassign [clock_iterm_xy [clock_lane_pin $lane]] pin_x pin_y
  set lane_middle [clock_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  if { $pin_x > $lane_middle } {
    set side west
    set spine_left [expr { min($spine_left, $pin_x) }]
  } else {
    set side east
    set spine_right [expr { max($spine_right, $pin_x) }]
  }
  lappend lane_gates [list $gate $side $pin_x $pin_y]
}
if { [llength $lane_gates] == 0 } {
  utl::error FLW 870 "trunk: no regional gate drives a lane"
}

# The kit's smallest gate takes some 80 ps and a 140 ps slew into a lane pin, so every
# regional gate is sized up.
set gate_master [[ord::get_db] findMaster $::env(REGION_GATE_MASTER)]
foreach entry $lane_gates {
  lassign $entry gate side pin_x pin_y
  $gate swapMaster $gate_master
  set width [clock_microns [[$gate getMaster] getWidth]]
  set y [clock_snap_row [expr { $pin_y - $row_height / 2 }]]
  if { $side eq "west" } {
    set x [expr { $pin_x + $::env(GATE_PIN_OFFSET) }]
  } else {
    set x [expr { $pin_x - $::env(GATE_PIN_OFFSET) - $width }]
  }
  clock_move $gate $x $y

  # The enable flop and its inverter follow the gate, because the enable must be
  # set up to the gate's early clock and not to the top's late one.
  set next_x [expr { $side eq "west" ? $x + $width + 0.5 : $x - 0.5 }]
  foreach cell [clock_enable_cone $gate] {
    set cell_width [clock_microns [[$cell getMaster] getWidth]]
    if { $side eq "east" } {
      set next_x [expr { $next_x - $cell_width }]
    }
    clock_move $cell $next_x $y
    if { $side eq "west" } {
      set next_x [expr { $next_x + $cell_width + 0.5 }]
    } else {
      set next_x [expr { $next_x - 0.5 }]
    }
  }
}

# split point: the die's middle column, at the height of the lane pins' centre
set centre_x [clock_microns [expr { ([$core xMin] + [$core xMax]) / 2 }]]
set pin_ys {}
foreach entry $lane_gates {
  lappend pin_ys [lindex $entry 3]
}
set centre_y [expr { [tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys] }]
set buffer $::env(TRUNK_BUFFER)
set trunk_cells {}

# H branches: centre, side column, row pair, gate
foreach side {west east} {
  set members {}
  foreach entry $lane_gates {
    if { [lindex $entry 1] eq $side } {
      lappend members $entry
    }
  }
  if { [llength $members] == 0 } {
    continue
  }
  if { $side eq "west" } {
    set column_x [expr { $spine_left + $::env(TRUNK_COLUMN_OFFSET) }]
    set split_x [expr { $centre_x - $::env(TRUNK_SPLIT_GAP) }]
  } else {
    set column_x [expr { $spine_right - $::env(TRUNK_COLUMN_OFFSET) }]
    set split_x [expr { $centre_x + $::env(TRUNK_SPLIT_GAP) }]
  }
  set pins {}
  foreach entry $members {
    lappend pins [clock_sta_pin [lindex $entry 0] CLK]
  }
  lappend trunk_cells [clock_buffer $buffer $pins $split_x $centre_y trunk_${side}]
  lappend trunk_cells [clock_buffer $buffer $pins $column_x $centre_y trunk_${side}_column]

  # rows pair up from north to south
  set members [lsort -real -decreasing -index 3 $members]
  for { set index 0 } { $index < [llength $members] } { incr index 2 } {
    set pair [lrange $members $index [expr { $index + 1 }]]
    set pins {}
    set ys {}
    foreach entry $pair {
      lappend pins [clock_sta_pin [lindex $entry 0] CLK]
      lappend ys [lindex $entry 3]
    }
    set pair_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    lappend trunk_cells [clock_buffer $buffer $pins $column_x $pair_y \
      trunk_${side}_pair[expr { $index / 2 }]]
  }
}

# The engine and SRAM gates stand at the centre of what they clock, where their trees
# start, and branch off at the split with the ungated logic.
set tree_nets {}
foreach gate [dict get $regions gates] {
  if { [clock_gated_lane $gate] ne "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [clock_inst_xy [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $gate swapMaster $gate_master
  clock_move $gate [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
    [clock_snap_row [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set name [string map {. _} [lindex [split [$gate getName] .] 0]]
  lappend trunk_cells [clock_buffer $buffer [list [clock_sta_pin $gate CLK]] \
    $centre_x $centre_y trunk_${name}]
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
# The ungated registers take two taps: the falling-edge ones a branch of their own,
# which the balance measures on their edge.
set ungated {}
set falling {}
foreach iterm [dict get $regions sinks] {
  set pin [clock_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
  if { [clock_is_falling [$iterm getInst]] } {
    lappend falling $pin
  } else {
    lappend ungated $pin
  }
}
set tap [clock_buffer $buffer $ungated $centre_x $centre_y trunk_ungated]
lappend trunk_cells $tap
lappend tree_nets [[clock_output_net $tap] getName]
if { [llength $falling] > 0 } {
  set falling_tap [clock_buffer $buffer $falling $centre_x $centre_y trunk_falling]
  lappend trunk_cells $falling_tap
  lappend tree_nets [[clock_output_net $falling_tap] getName]
}

# Common trim from the root multiplexer up the middle column. Each new stage goes in
# between the multiplexer and the last, so the stages are placed from the centre down.
set stages $::env(TRUNK_TRIM_STAGES)
set pitch [expr { ($centre_y - $mux_y) / max(1, $stages) }]
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set y [expr { $centre_y - $stage * $pitch }]
  set loads [clock_net_load_pins $root]
  lappend trunk_cells [clock_buffer $buffer $loads $centre_x $y trunk_trim]
}

# The SRAMs leave the gate's net for the tree build, or the builder gives them a macro
# tree of their own far ahead of the read registers. They join the tree afterwards.
set ::trunk_sram_pins {}
foreach gate [dict get $regions gates] {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq $::env(SRAM_MASTER) } {
      lappend ::trunk_sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      set ::trunk_sram_gate [$gate getName]
      $iterm disconnect
    }
  }
}

detailed_placement
foreach cell $trunk_cells {
  set_dont_touch [get_cells [$cell getName]]
}
set ::trunk_cells {}
foreach cell $trunk_cells {
  lappend ::trunk_cells [$cell getName]
}
set ::trunk_tree_nets $tree_nets
clock_hold_trunk 1

lappend tree_nets [[clock_root_net mac_clk] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets {*}$::env(CTS_SKEW_ARGS) \
  -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 871 [format "trunk: %d cells, %d trim stages, %d lane gates, tree nets %s" \
  [llength $trunk_cells] $stages [llength $lane_gates] $tree_nets]
