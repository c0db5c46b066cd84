# The late delay of a long input wire grows with the input slew, up to its
# Elmore delay for a slow edge, while the model writer keeps the step value at
# every slew of its setup tables. The growth is measured here at those slews,
# and scripts/handoff_wire_growth.py adds it to the tables.

set file [open $::env(LIB)]
set text [read $file]
close $file

# table templates
set templates {}
foreach {group name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
  set variables {}
  foreach {line number variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)} $body] {
    dict set variables $number $variable
  }
  set indices {}
  foreach {line number values} [regexp -all -inline {index_(\d)\s*\(\s*"([^"]*)"\s*\)} $body] {
    dict set indices $number $values
  }
  dict set templates $name [list $variables $indices]
}

# data slews of each pin's setup tables
set data_slews {}
set starts [regexp -all -indices -inline {\mpin\("([^"]+)"\)\s*\{} $text]
foreach {head name} $starts {
  set pin [string range $text {*}$name]
  set from [lindex $head 1]
  set next [string first "pin(\"" $text $from]
  set body [string range $text $from [expr { $next < 0 ? "end" : $next - 1 }]]
  foreach timing [lrange [split [string map [list timing() \x01] $body] \x01] 1 end] {
    if { ![regexp {timing_type\s*:\s*setup_(rising|falling)} $timing] } {
      continue
    }
    foreach {table kind template table_body} [regexp -all -inline {(rise|fall)_constraint\((\w+)\)\s*\{([^\}]*)\}} $timing] {
      if { ![dict exists $templates $template] } {
        error "input wire growth: $pin: no template $template"
      }
      lassign [dict get $templates $template] variables indices
      set slot ""
      dict for {number variable} $variables {
        if { $variable eq "constrained_pin_transition" } {
          set slot $number
        }
      }
      if { $slot eq "" } {
        error "input wire growth: $pin: $template has no data slew"
      }
      if { [regexp [format {index_%s\s*\(\s*"([^"]*)"\s*\)} $slot] $table_body -> own] } {
        set values $own
      } elseif { [dict exists $indices $slot] } {
        set values [dict get $indices $slot]
      } else {
        error "input wire growth: $pin: $template has no index of its data slew"
      }
      foreach slew [split $values ,] {
        dict set data_slews $pin [string trim $slew] 1
      }
    }
  }
}

# budgeted inputs and their first loads
set out [open $::env(WIRE_GROWTH) w]
set ports {}
foreach {clock patterns} $::env(INPUT_PORTS) {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if { [dict exists $data_slews $name] } {
      dict set ports $name $port
    } else {
      puts $out "no_setup $name"
    }
  }
}
set loads {}
dict for {name port} $ports {
  set pins {}
  foreach pin [get_fanout -flat -from $port -pin_levels 1] {
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "input" } {
      lappend pins $pin
    }
  }
  if { $pins eq "" } {
    error "input wire growth: $name drives no cell"
  }
  dict set loads $name $pins
}

# The model's setup tables carry the late derate on the wire, so the growth is
# taken with the constraints' derates, which the latency step above unset.
set sdc [open $::env(WORK_SDC)]
while { [gets $sdc line] >= 0 } {
  if { [string match set_timing_derate* [string trim $line]] } {
    eval $line
  }
}
close $sdc

proc late_arrivals { loads } {
  set result {}
  dict for {name pins} $loads {
    foreach edge {rise fall} {
      set latest ""
      foreach pin $pins {
        set value [get_property $pin arrival_max_$edge]
        if { $value eq "" || ![string is double -strict $value] || abs($value) > 1e20 } {
          error "input wire growth: no late $edge arrival at [get_full_name $pin]"
        }
        lappend latest $value
      }
      dict set result $name $edge $latest
    }
  }
  return $result
}

# step values
dict for {name port} $ports {
  set_input_transition 0 $port
}
set step [late_arrivals $loads]

# growth at each data slew
set rows {}
set depth 0
dict for {name port} $ports {
  dict set data_slews $name [lsort -real [dict keys [dict get $data_slews $name]]]
  set depth [expr { max($depth, [llength [dict get $data_slews $name]]) }]
}
for {set point 0} {$point < $depth} {incr point} {
  set measured {}
  dict for {name port} $ports {
    set slews [dict get $data_slews $name]
    if { $point < [llength $slews] } {
      set_input_transition [lindex $slews $point] $port
      lappend measured $name
    }
  }
  set arrivals [late_arrivals $loads]
  foreach name $measured {
    foreach edge {rise fall} {
      set growth ""
      foreach late [dict get $arrivals $name $edge] early [dict get $step $name $edge] {
        if { $growth eq "" || $late - $early > $growth } {
          set growth [expr { $late - $early }]
        }
      }
      dict lappend rows [list $name $edge] [format %.3f $growth]
    }
  }
}

dict for {name port} $ports {
  puts $out "slews $name [join [dict get $data_slews $name] ,]"
  foreach edge {rise fall} {
    puts $out "growth $name $edge [join [dict get $rows [list $name $edge]] ,]"
  }
}
puts $out done
close $out
