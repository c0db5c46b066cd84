# One corner's Liberty model of the top in one mode, in a session of its own:
# with several corners loaded the model takes the slow delays at every corner.
# The mode is the one of the constraints read (SDC); VIEW names the library,
# slow, typical or fast for func mode and shift_slow ... shift_fast for shift.

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
write_timing_model -library_name tarn_eq_$::env(VIEW) -cell_name tarn_eq $::env(LIB)

# The model's clock tree paths span every register of the clock. The parent
# wants the insertion to the port registers, so it is measured here at each
# slew of the model's table, without derates like the model's other delays,
# and scripts/handoff_lib.py writes it in. The port registers are those of
# INPUT_PORTS and OUTPUT_PORTS (func mode), or where LATENCY_INPUTS or
# LATENCY_OUTPUTS are given, those of their ports traced into the lanes: in
# shift mode the 192 chain ends of scan_in and scan_out, and not the regional
# gates that scan_en reaches.
set text [read [set file [open $::env(LIB)]]]
close $file
proc tree_slews { clock } {
  set pin [string first "pin(\"$clock\")" $::text]
  set next [string first "pin(" $::text [expr { $pin + 1 }]]
  set at [string first "min_clock_tree_path" $::text $pin]
  if { $pin < 0 || $at < 0 || ($next > 0 && $at > $next) } {
    return {}
  }
  if { ![regexp -start $at {cell_rise\((\w+)\)} $::text -> template]
       || ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $::text -> index] } {
    error "timing model: no table of the clock tree path of $clock"
  }
  return [split $index ,]
}

unset_timing_derate
set out [open $::env(LATENCY) w]
if { [info exists ::env(LATENCY_INPUTS)] || [info exists ::env(LATENCY_OUTPUTS)] } {
  source [file join [file dirname [info script]] chain_ends.tcl]
  set trace chain_end_clock_pins
  set clocks [clock_ports [expr { [info exists ::env(LATENCY_INPUTS)] ? $::env(LATENCY_INPUTS) : "" }] \
                [expr { [info exists ::env(LATENCY_OUTPUTS)] ? $::env(LATENCY_OUTPUTS) : "" }]]
} else {
  set trace port_clock_pins
  set clocks {}
  foreach {clock patterns} $::env(INPUT_PORTS) {
    dict set clocks $clock inputs $patterns
  }
  foreach {clock patterns} $::env(OUTPUT_PORTS) {
    dict set clocks $clock outputs $patterns
  }
}
dict for {clock ports} $clocks {
  set slews [tree_slews $clock]
  if { $slews eq "" } {
    error "timing model: no clock tree path of $clock in the model"
  }
  set clock_pins [$trace [dict get $ports inputs] [dict get $ports outputs]]
  set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
  puts $out "registers $clock [llength $clock_pins]"
  set rows {}
  foreach slew $slews {
    set_input_transition $slew [get_ports $clock]
    foreach edge {min_rise max_rise min_fall max_fall} value [insertion $clock_pins $fall_edge] {
      dict lappend rows $edge $value
    }
  }
  dict for {edge values} $rows {
    puts $out "latency $clock $edge [join $values ,]"
  }
}
puts $out done
close $out

source [file join [file dirname [info script]] input_wire_growth.tcl]
