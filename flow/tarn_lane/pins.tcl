# Every signal pin is on the west edge, on M4 and M6. The east stack stands
# upright and the west stack mirrored, so this edge faces the spine in both.
# Interfaces keep to their own stretch of the edge, south to north, with the
# clock, reset and scan pins in the middle. The X taps (0 to 5) and the
# Y taps (6 to 11) are split to either end so that the middle stays free.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [expr {[$die yMin] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set x_taps {}
set y_taps {}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend x_taps "tap_data\[$bit\]"
  lappend y_taps "tap_data\[[expr {$bit + 192}]\]"
}

set groups [list \
  $x_taps \
  [port_names {upd_error* upd_valid}] \
  [port_names {sym_data* sym_valid sym_burst_start sym_burst_end}] \
  [port_names {dsp_clk rst_n scan_en scan_in* scan_out*}] \
  [port_names {win_data* win_pilot* win_valid win_burst_start win_burst_end win_preamble}] \
  [concat $y_taps tap_load]]

set total 0
foreach group $groups {
  incr total [llength $group]
}

# a stretch of the edge in proportion to each group's pin count
set start 0
foreach group $groups {
  set low [expr {$bottom + $height * $start / $total}]
  incr start [llength $group]
  set high [expr {$bottom + $height * $start / $total}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $low $high] -pin_names $group
  set_io_pin_constraint -group -order -pin_names $group
}
