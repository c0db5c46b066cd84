# The lane's abstract and the timing view of one corner, for the top. Each
# corner is written in a session of its own, since a view written with several
# corners loaded takes the slow clock-to-output. The SDC is read without its
# driving cells, which the view would otherwise count into every arc.

source [file join [file dirname [info script]] .. common asap7_libs.tcl]
foreach lib [asap7_libs $::env(CORNER) $::env(LIB_VT)] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed lane is timed on its extracted wires and its built tree, a placed
# one on estimates with ideal clocks.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

set views $::env(VIEWS)
set text [open $::env(SDC)]
set sdc [open $views/tarn_lane.view.sdc w]
while {[gets $text line] >= 0} {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $text
close $sdc
read_sdc $views/tarn_lane.view.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name tarn_lane_$::env(VIEW) -cell_name tarn_lane $views/tarn_lane_$::env(VIEW).lib
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tarn_lane.lef
}
