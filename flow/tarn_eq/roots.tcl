set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc cell_outputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# logic cells from a port up to the first register, macro or wide net
proc port_cone { port } {
  set logic {}
  set registers {}
  set edge {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] > $::env(ROOT_FANOUT_LIMIT) } {
      lappend edge $net
      continue
    }
    foreach inst $loads {
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" } {
        continue
      } elseif { [$master isSequential] } {
        lappend registers $inst
      } elseif { [lsearch -exact $logic $inst] < 0 } {
        lappend logic $inst
        lappend nets {*}[cell_outputs $inst]
      }
    }
  }
  return [dict create logic $logic registers [lsort -unique $registers] edge $edge]
}

proc clock_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_x { port } {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc add_guide { name insts x bottom top } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { [llength $insts] == 0 } {
    utl::warn FLW 910 "Guide $name has no cells."
    return
  }
  set core [$block getCoreArea]
  set half_width [expr { round($::env(ROOT_GUIDE_WIDTH) * $dbu / 2) }]
  set left [expr { max([$core xMin], $x - $half_width) }]
  set right [expr { min([$core xMax], $x + $half_width) }]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 911 [format "Guide %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name \
    [llength $insts] [expr { double($left) / $dbu }] [expr { double($bottom) / $dbu }] \
    [expr { double($right) / $dbu }] [expr { double($top) / $dbu }]]
}

# Guides keep the clock root multiplexers and the reset synchronizers beside their pins,
# those of dsp_clk in the south strip and those of mac_clk in the north strip, because the
# insertion budget counts from the pins.
set south_bottom [$core yMin]
set south_top [expr { $south_bottom + round($::env(SOUTH_STRIP_HEIGHT) * $dbu) }]
set north_top [$core yMax]
set north_bottom [expr { $north_top - round($::env(NORTH_STRIP_HEIGHT) * $dbu) }]

set dsp_root [port_cone dsp_clk]
set mac_root [port_cone mac_clk]
set dsp_root_nets [dict get $dsp_root edge]
set mac_root_nets [dict get $mac_root edge]

# synchronizers of both resets, by the root that clocks them
set dsp_syncs {}
set mac_syncs {}
foreach port {dsp_rst_n mac_rst_n} {
  foreach inst [dict get [port_cone $port] registers] {
    set clock [clock_net $inst]
    if { [lsearch -exact $dsp_root_nets $clock] >= 0 } {
      lappend dsp_syncs $inst
    } elseif { [lsearch -exact $mac_root_nets $clock] >= 0 } {
      lappend mac_syncs $inst
    }
  }
}

add_guide dsp_root [dict get $dsp_root logic] [pin_x dsp_clk] $south_bottom $south_top
add_guide mac_root [dict get $mac_root logic] [pin_x mac_clk] $north_bottom $north_top
add_guide dsp_reset [lsort -unique $dsp_syncs] [pin_x dsp_rst_n] $south_bottom $south_top
add_guide mac_reset [lsort -unique $mac_syncs] [pin_x mac_rst_n] $north_bottom $north_top
