source [file join [file dirname [info script]] plan.tcl]

set plan [plan_floorplan]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]

lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan spine] spine_left spine_right
puts [format "Outline %.3f x %.3f um (%.3f:1), spine %.3f um, lane channels %.3f um" \
  $die_width $die_height [expr { $die_width / $die_height }] \
  [expr { $spine_right - $spine_left }] [dict get $plan lane_channel]]

# settings of the layout tool that the database keeps for the later stages
if { [info exists ::env(PNR_SETTINGS_TCL)] } {
  source $::env(PNR_SETTINGS_TCL)
}
