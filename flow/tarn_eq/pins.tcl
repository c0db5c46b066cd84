# The lanes block M1 to M6, so no pin stands in front of one.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc pin_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set spine_left [$die xMax]
set spine_right [$die xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(LANE_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr { double([$box yMin]) / $dbu }]
  set top [expr { double([$box yMax]) / $dbu }]
  if { [$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] } {
    set edge left
    set spine_left [expr { min($spine_left, [$box xMax]) }]
  } else {
    set edge right
    set spine_right [expr { max($spine_right, [$box xMin]) }]
  }
  append ::env(PLACE_PINS_ARGS) [format " -exclude %s:%.3f-%.3f" $edge $bottom $top]
}
set spine_left [expr { double($spine_left) / $dbu }]
set spine_right [expr { double($spine_right) / $dbu }]
set spine [format "%.3f-%.3f" $spine_left $spine_right]

# interfaces by side
set_io_pin_constraint -pin_names [pin_names {smp_*}] -region left:*
set_io_pin_constraint -pin_names [pin_names {sym_*}] -region right:*
set_io_pin_constraint -pin_names [pin_names {s_axis_* m_axis_* mac_clk mac_rst_n}] -region top:$spine
set_io_pin_constraint -pin_names [pin_names {scan_* dsp_rst_n}] -region bottom:$spine

# dsp_clk alone at the middle of the south edge
set middle [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]
place_pin -pin_name dsp_clk -layer $::env(IO_PLACER_V) -location [list $middle 0] \
  -force_to_die_boundary
append ::env(PLACE_PINS_ARGS) [format " -exclude bottom:%.3f-%.3f" \
  [expr { $middle - $::env(CLOCK_PIN_CLEARANCE) }] [expr { $middle + $::env(CLOCK_PIN_CLEARANCE) }]]
