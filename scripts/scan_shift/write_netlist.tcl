# Every chain is traced back from its scan_out port to scan_in. A line of the
# chain file gives the port bit, the chain's length in flops and its
# inverting stages, and the order file lists the stages from scan_in on. A
# lane block on a top chain adds the length and inversions of its own chain.

read_db $::env(ODB)
set block [ord::get_db_block]

# physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# lane chains, for a top that holds the lanes as blocks
set lane_chains {}
if {[info exists ::env(LANE_CHAINS)] && $::env(LANE_CHAINS) ne ""} {
  set file [open $::env(LANE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set lane_chains [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $file
}

set lane_width [dict size $lane_chains]
set lane_ports 0
if {$lane_width > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tarn_lane"} { incr lane_ports $lane_width }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

set faults {}
set seen {}
set chains_out [open $::env(CHAINS) w]
set order_out [open $::env(ORDER) w]

for {set port 0} {[$block findBTerm "scan_out\[$port\]"] ne "NULL"} {incr port} {
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set flops 0
  set inversions 0
  set lanes {}
  set order {}
  set start ""
  while {$net ne "NULL"} {
    set start [input_port_of $net]
    if {$start ne ""} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lappend faults "scan_out\[$port\]: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[dict exists $seen [$inst getName]]} {
        lappend faults "scan_out\[$port\]: [$inst getName] is also on chain [dict get $seen [$inst getName]]"
        break
      }
      dict set seen [$inst getName] $port
      incr flops
      incr inversions
      lappend order "[$inst getName] $master"
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> bit]
              && [dict exists $lane_chains $bit]} {
      lassign [dict get $lane_chains $bit] - lane_flops - lane_inversions
      incr flops $lane_flops
      incr inversions $lane_inversions
      lappend lanes "[$inst getName]:$bit"
      lappend order "[$inst getName] scan_out\[$bit\]"
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } else {
      lappend faults "scan_out\[$port\]: chain passes [$inst getName] ($master)"
      break
    }
  }
  if {$start ne "scan_in\[$port\]"} {
    lappend faults "scan_out\[$port\]: traced back to '$start', not scan_in\[$port\]"
  }

  # lane i carries bits 6i to 6i+5, the top's own chains pass no lane
  set wanted {}
  if {$port < $lane_ports} {
    set wanted [list "u_lane[expr {$port / $lane_width}]:[expr {$port % $lane_width}]"]
  }
  if {$lanes ne $wanted} {
    lappend faults "scan_out\[$port\]: passes lanes {$lanes}, not {$wanted}"
  }
  puts $chains_out "chain $port flops $flops inversions $inversions lanes {$lanes}"
  foreach stage [lreverse $order] {
    puts $order_out "$port $stage"
  }
}
close $chains_out
close $order_out

# every scan flop on exactly one chain
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $seen [$inst getName]]} { lappend unchained [$inst getName] }
}
if {[llength $unchained] > 0} {
  lappend faults "[llength $unchained] scan flops on no chain, first [lrange $unchained 0 4]"
}

puts "scan trace: [dict size $seen] of $scan_flops scan flops on $port chains"
foreach fault [lrange $faults 0 19] { puts "scan trace fault: $fault" }
if {[llength $faults] > 0} { exit 1 }
