# Port timing of the top at one corner, with zero port delays, one input slew
# and no clock uncertainty: flat on the layout (LEVEL flat), or through the
# Liberty model in a wrapper (LEVEL model). scripts/handoff_liberty_check.py
# compares the two.

if { $::env(LEVEL) eq "flat" } {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  # The model's delays are nominal and its checks derated, so the parent's
  # derates on cell delays come on top, as they do here.
  set text [open $::env(SDC)]
  while { [gets $text line] >= 0 } {
    if { [string match create_clock* $line]
         || ([string match "set_timing_derate *-cell_delay" $line] && [string first "\[" $line] < 0) } {
      eval $line
    }
  }
  close $text
  set_load $::env(LOAD) [all_outputs]
  set_propagated_clock [all_clocks]
}

set figures [open $::env(FIGURES) w]
proc figure { args } {
  puts $::figures [join $args " "]
  flush $::figures
}
proc ps { value } {
  if { $value eq "" || ![string is double -strict $value] || abs($value) > 1e20 } {
    return none
  }
  return [format %.3f $value]
}
figure level $::env(LEVEL)
figure corner $::env(CORNER)
figure slew $::env(SLEW)
figure load $::env(LOAD)

# probe conditions
foreach from [all_clocks] {
  set_clock_uncertainty 0 $from
  foreach to [all_clocks] {
    foreach from_edge {-rise_from -fall_from} {
      foreach to_edge {-rise_to -fall_to} {
        set_clock_uncertainty $from_edge $from $to_edge $to 0
      }
    }
  }
}
set_input_transition $::env(SLEW) [all_inputs]
foreach {clock patterns} $::env(INPUT_PORTS) {
  set_input_delay 0 -clock $clock [get_ports $patterns]
}
foreach {clock patterns} $::env(OUTPUT_PORTS) {
  set_output_delay 0 -clock $clock [get_ports $patterns]
}

# worst setup and hold slack from each input bit
foreach {clock patterns} $::env(INPUT_PORTS) {
  foreach port [get_ports $patterns] {
    foreach check {max min} {
      set worst ""
      foreach end [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
      }
      if { $worst eq "" } {
        figure input [get_full_name $port] $check none
      } else {
        figure input [get_full_name $port] $check [ps [lindex $worst 0]] [lindex $worst 1]
      }
    }
  }
}

# latest and earliest arrival at each output bit, from the clock pin's edge
foreach {clock patterns} $::env(OUTPUT_PORTS) {
  foreach port [get_ports $patterns] {
    foreach check {max min} {
      set worst ""
      foreach end [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set arrival [get_property $end arrival]
        if { $worst eq "" || ($check eq "max" && $arrival > $worst) || ($check eq "min" && $arrival < $worst) } {
          set worst $arrival
        }
      }
      figure output [get_full_name $port] $check [ps $worst]
    }
  }
}

# nominal insertion to the port registers, which the model carries as its
# clock tree paths
if { $::env(LEVEL) eq "flat" } {
  source [file join [file dirname [info script]] port_registers.tcl]
  unset_timing_derate
  set clocks {}
  foreach {clock patterns} $::env(INPUT_PORTS) {
    dict set clocks $clock inputs $patterns
  }
  foreach {clock patterns} $::env(OUTPUT_PORTS) {
    dict set clocks $clock outputs $patterns
  }
  dict for {clock ports} $clocks {
    set clock_pins [port_clock_pins [dict get $ports inputs] [dict get $ports outputs]]
    set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    figure latency $clock [llength $clock_pins] {*}[insertion $clock_pins $fall_edge]
  }
}
figure done
close $figures
