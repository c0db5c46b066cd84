# Setup, hold and the clock tree of a database after the tree, at one corner,
# with propagated clocks and the wires of the stage: placement estimates on
# M5's clock values, global routes, or extraction of the routed metal.

source [file join [file dirname [info script]] asap7_libs.tcl]
foreach lib [asap7_libs $::env(CORNER) $::env(LIB_VT)] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    set spef [file rootname $::env(REPORT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
  default {
    error "stage timing: PARASITICS is placement, global_routing or extract"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORT)
set out [open $report w]
puts $out [format "%s at %s, %s parasitics" [file tail $::env(ODB)] $::env(CORNER) $::env(PARASITICS)]
puts $out [format "setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
report_clock_latency -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# insertion from the dsp_clk pin to the register clock pins, nominal
unset_timing_derate
set latest 0.0
set earliest 1e9
set sinks 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  # spare flops have their clock pins tied
  if {$arrival eq "" || [string match -nocase *inf $arrival]} {
    incr unclocked
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  incr sinks
}
# The port itself reads 0, ahead of its driving cell, so the pin's arrival is
# taken at the first cell of the tree.
set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports dsp_clk]] -filter "direction == input"] 0]
set pin_arrival [get_property $root arrival_max_rise]
set out [open $report a]
puts $out [format "nominal clock arrival %.1f ps at the first cell behind the dsp_clk pin, %.1f to %.1f ps at %d register pins, spread %.1f ps, %d unclocked" \
  $pin_arrival $earliest $latest $sinks [expr {$latest - $earliest}] $unclocked]
close $out
