# Clock pins of the registers that the ports of a clock reach or leave, and
# their nominal insertion, in ps after the clock pin's edge.

proc port_clock_pins { inputs outputs } {
  set found {}
  set pins {}
  if { $inputs ne "" } {
    set pins [concat $pins [get_fanout -from [get_ports $inputs] -endpoints_only]]
  }
  if { $outputs ne "" } {
    set pins [concat $pins [get_fanin -to [get_ports $outputs] -startpoints_only]]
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

# earliest and latest arrival of each edge: min_rise max_rise min_fall max_fall
proc insertion { clock_pins fall_edge } {
  set times {}
  foreach pin $clock_pins {
    foreach edge {min_rise max_rise min_fall max_fall} {
      set value [get_property $pin arrival_$edge]
      if { $value ne "" && [string is double -strict $value] && abs($value) < 1e20 } {
        if { [string match *fall $edge] } {
          set value [expr { $value - $fall_edge }]
        }
        dict lappend times $edge $value
      }
    }
  }
  set result {}
  foreach edge {min_rise max_rise min_fall max_fall} {
    if { ![dict exists $times $edge] } {
      lappend result none
    } elseif { [string match min* $edge] } {
      lappend result [format %.3f [tcl::mathfunc::min {*}[dict get $times $edge]]]
    } else {
      lappend result [format %.3f [tcl::mathfunc::max {*}[dict get $times $edge]]]
    }
  }
  return $result
}
