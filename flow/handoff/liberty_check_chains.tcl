# The model check's probe of the shift-mode models: flow/handoff/liberty_check.tcl
# on the scan ports, and on the flat side (LEVEL flat) the nominal insertion to
# the registers of LATENCY_INPUTS and LATENCY_OUTPUTS traced into the lanes,
# written to LATENCY_FIGURES. The shift models' clock tree paths count to those
# registers, the chain ends of every chain, 48 of them inside the lanes, and
# not to the regional gates that scan_en reaches: liberty_check.tcl's own
# latency row counts the registers of every probed port this side of the lanes'
# boundary, and scripts/handoff_liberty_check.py compares these rows instead.

source [file join [file dirname [info script]] liberty_check.tcl]

if { $::env(LEVEL) eq "flat" } {
  source [file join [file dirname [info script]] port_registers.tcl]
  source [file join [file dirname [info script]] chain_ends.tcl]
  unset_timing_derate
  set latency [open $::env(LATENCY_FIGURES) w]
  puts $latency "level chains"
  puts $latency "corner $::env(CORNER)"
  set_input_transition $::env(SLEW) [all_inputs]
  dict for {clock ports} [clock_ports $::env(LATENCY_INPUTS) $::env(LATENCY_OUTPUTS)] {
    set clock_pins [chain_end_clock_pins [dict get $ports inputs] [dict get $ports outputs]]
    set fall_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    puts $latency "latency $clock [llength $clock_pins] [join [insertion $clock_pins $fall_edge] { }]"
  }
  puts $latency done
  close $latency
}
