source [file join [file dirname [info script]] plan.tcl]

set plan [plan_floorplan]
foreach place [dict get $plan places] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

foreach place [dict get $plan places] {
  set inst [lindex $place 0]
  set box [$inst getBBox]
  puts [format "%-32s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [plan_microns [$box xMin]] [plan_microns [$box yMin]] \
    [plan_microns [$box xMax]] [plan_microns [$box yMax]]]
}
