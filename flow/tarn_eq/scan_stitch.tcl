set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return NULL
}

# the cell that heads a clock net, past buffers and inverters, and the count of inversions
proc clock_head { net } {
  set inversions 0
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return [list [$net getName] $inversions]
    }
    set cell [$driver getInst]
    set input [single_input $cell]
    if { $input eq "NULL" } {
      return [list [$cell getName] $inversions]
    }
    if { [string match INV* [[$cell getMaster] getName]] } {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list none $inversions]
}

# the clock root above a region: a gate's own clock head, else the head itself
proc root_of { head } {
  set cell [[ord::get_db_block] findInst $head]
  if { $cell ne "NULL" && [string match ICG* [[$cell getMaster] getName]] } {
    return [lindex [clock_head [[$cell findITerm CLK] getNet]] 0]
  }
  return $head
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 921 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied off in the RTL. The last flop of its chain drives it instead,
# and the tie cell and any buffers behind it go once nothing else reads them.
proc take_output { name last } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $last
  while { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set driver [driver_of $old]
    if { [llength [$old getITerms]] > ($driver ne "NULL") } {
      break
    }
    set next NULL
    if { $driver ne "NULL" } {
      set cell [$driver getInst]
      set input [single_input $cell]
      if { $input ne "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $old
    set old $next
  }
}

# A chain stays in one clock region, the flops behind one gate or clock root, and a
# clock that passes an inverter counts as a falling edge.
set regions {}
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  lassign [clock_head [[$inst findITerm CLK] getNet]] head inversions
  set falling [expr { ([string match SDFL* $master] + $inversions) % 2 }]
  set box [$inst getBBox]
  dict lappend regions $head [list $inst [$box xCenter] [$box yCenter] $falling]
  dict set heads $inst $head
}

# a register fed straight from a register of the other root is a synchronizer's first stage
proc first_stage { inst heads } {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    return 0
  }
  set source [$driver getInst]
  if { ![dict exists $heads $source] } {
    return 0
  }
  return [expr { [root_of [dict get $heads $source]] ne [root_of [dict get $heads $inst]] }]
}

# chains for each region, so that the longest is shortest
set chains $::env(SCAN_CHAINS)
if { [dict size $regions] > $chains } {
  utl::error FLW 922 "scan stitch: [dict size $regions] clock regions for $chains chains"
}
set shares {}
dict for {head flops} $regions {
  dict set shares $head 1
}
for {set spare [expr { $chains - [dict size $regions] }]} {$spare > 0} {incr spare -1} {
  set widest ""
  set length 0
  dict for {head flops} $regions {
    set each [expr { double([llength $flops]) / [dict get $shares $head] }]
    if { $each > $length } {
      set widest $head
      set length $each
    }
  }
  dict incr shares $widest
}

# each region is walked in rows of about one chain's width, turning at every row,
# and cut into its chains
set pieces {}
dict for {head flops} $regions {
  set share [dict get $shares $head]
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set row [lrange $flops [expr { $band * $count / $share }] \
      [expr { ($band + 1) * $count / $share - 1 }]]
    if { $band % 2 == 0 } {
      set row [lsort -integer -increasing -index 1 $row]
    } else {
      set row [lsort -integer -decreasing -index 1 $row]
    }
    # Falling-edge flops come first, because a rising-edge flop ahead of one would pass its
    # bit on in the same shift.
    set order [concat [lsearch -all -inline -index 3 $row 1] [lsearch -all -inline -index 3 $row 0]]

    # move a first stage off the end of the chain, past flops of its own edge
    set last [expr { [llength $order] - 1 }]
    set edge [lindex $order $last 3]
    for {set index $last} {$index >= 0} {incr index -1} {
      if { [lindex $order $index 3] != $edge } {
        set index -1
        break
      }
      if { ![first_stage [lindex $order $index 0] $heads] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 923 "scan stitch: a chain of $head holds only synchronizer stages"
    }
    if { $index != $last } {
      set tail [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $tail
    }

    set middle 0
    foreach flop $order {
      incr middle [lindex $flop 1]
    }
    lappend pieces [list [expr { $middle / [llength $order] }] $head $order]
  }
}

# chains west to east on the ports in the order of their pins
set ports {}
for {set port $::env(SCAN_FIRST_CHAIN)} {$port < $::env(SCAN_FIRST_CHAIN) + $chains} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set x 0
  if { $bterm ne "NULL" && [$bterm getFirstPinPlacementStatus] ne "NONE" } {
    set x [[$bterm getBBox] xCenter]
  }
  lappend ports [list $port $x]
}
set ports [lsort -integer -index 1 $ports]

set longest 0
set dbu [$block getDbUnitsPerMicron]
foreach piece [lsort -integer -index 0 $pieces] port [lsort -integer -index 1 $ports] {
  lassign $piece - head order
  set port [lindex $port 0]
  set previous [port_net "scan_in\[$port\]"]

  # The chain inputs are wired after the flow buffered its ports, so each gets a
  # buffer of its own ahead of its first flop.
  set first [lindex $order 0 0]
  [$first findITerm SI] connect $previous
  lassign [$first getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) \
    -load_pins [list [sta::db_to_sta_pin [$first findITerm SI]]] \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name scan_in_buffer$port -net_name scan_in_buffer${port}_net]
  set previous [[$first findITerm SI] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  take_output "scan_out\[$port\]" $previous
  utl::info FLW 924 "scan stitch: chain $port, $head, [llength $order] flops"
  set longest [expr { max($longest, [llength $order]) }]
}

if { $longest > $::env(SCAN_CHAIN_LIMIT) } {
  utl::warn FLW 925 "scan stitch: the longest chain holds $longest flops,\
    over the limit of $::env(SCAN_CHAIN_LIMIT)"
}
