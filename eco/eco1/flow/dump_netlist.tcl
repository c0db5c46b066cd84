# Cells, places and connections of a database, one line each, for the ECO's
# planner: "inst NAME MASTER X Y STATUS", "pin INST PIN NET DIRECTION" and
# "port NAME NET DIRECTION".
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port\t[$bterm getName]\t[expr { $net eq "NULL" ? "-" : [$net getName] }]\t[$bterm getIoType]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "inst\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] \
    [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }] [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    puts $out "pin\t[$inst getName]\t[$mterm getName]\t[expr { $net eq "NULL" ? "-" : [$net getName] }]\t[$mterm getIoType]"
  }
}
close $out
