# Clock pins of the registers that ports reach or leave, traced through the
# lanes' hierarchy: the chain ends of scan_in and scan_out, 48 of them in the
# lanes. port_registers.tcl stops at the lanes' boundary, which no func port
# crosses but the lanes' chains do.

proc chain_end_clock_pins { inputs outputs } {
  set found {}
  set pins {}
  if { $inputs ne "" } {
    set pins [concat $pins [get_fanout -flat -from [get_ports $inputs] -endpoints_only]]
  }
  if { $outputs ne "" } {
    set pins [concat $pins [get_fanin -flat -to [get_ports $outputs] -startpoints_only]]
  }
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# The clocks and their ports from CLOCK {PATTERNS} lists of inputs and outputs:
# {clock {inputs PATTERNS outputs PATTERNS}}
proc clock_ports { inputs outputs } {
  set clocks {}
  foreach {clock patterns} $inputs {
    dict set clocks $clock inputs $patterns
  }
  foreach {clock patterns} $outputs {
    dict set clocks $clock outputs $patterns
  }
  dict for {clock ports} $clocks {
    foreach side {inputs outputs} {
      if { ![dict exists $ports $side] } {
        dict set clocks $clock $side ""
      }
    }
  }
  return $clocks
}
