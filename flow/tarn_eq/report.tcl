source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place

# slow corner alone
unset -nocomplain ::env(CORNERS)
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "Setup at the slow corner, after placement and its setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# failing endpoints by launching and capturing clock
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0] {
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  set slack [get_property $path slack]
  set key "$launch -> $capture"
  if { ![dict exists $pairs $key] } {
    dict set pairs $key [list 0 0 0]
  }
  lassign [dict get $pairs $key] count worst total
  dict set pairs $key [list [incr count] [expr { min($worst, $slack) }] [expr { $total + $slack }]]
}
puts [format "%-24s %9s %9s %12s" "Clocks" "Endpoints" "WNS (ps)" "TNS (ps)"]
dict for {key value} $pairs {
  lassign $value count worst total
  puts [format "%-24s %9d %9.1f %12.1f" $key $count $worst $total]
}
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0
set taps 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getName] eq $::env(TAP_CELL_NAME) } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set free_area [expr { $core_area - $macro_area }]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }] \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
puts [format "Placed cells %d (%.1f um2), taps %d (%.1f um2), macros %.1f um2" \
  $cells $cell_area $taps $tap_area $macro_area]
puts [format "Utilization %.1f%% of the core with macros, %.1f%% of the area they leave" \
  [expr { 100 * ($cell_area + $tap_area + $macro_area) / $core_area }] \
  [expr { 100 * ($cell_area + $tap_area) / $free_area }]]

write_def $::env(RESULTS_DIR)/3_place.def
