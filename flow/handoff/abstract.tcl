# The abstract as the layout tool writes it, and the supply straps of the
# layers that the parent connects to, which scripts/handoff_lef.py makes the
# supply pins of the abstract.

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(STRAPS) w]
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ni $::env(SUPPLY_LAYERS) } {
        continue
      }
      puts $out [format "%s %s %s %.4f %.4f %.4f %.4f" [$net getName] [$net getSigType] \
        [[$box getTechLayer] getName] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
}
puts $out done
close $out
