# Outline, pins and obstructions in microns, either of the abstract as the
# layout tool reads it back (LEVEL lef) or of the final DEF (LEVEL def).

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um { value } {
  return [format %.4f [expr { double($value) / $::dbu }]]
}
proc box_text { box } {
  return "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set out [open $::env(DUMP) w]
if { $::env(LEVEL) eq "lef" } {
  set master [[ord::get_db] findMaster $::env(CELL)]
  if { $master eq "NULL" } {
    error "lef dump: no macro $::env(CELL) in $::env(LEF_FILES)"
  }
  lassign [$master getOrigin] x y
  puts $out "outline [um $x] [um $y] [um [expr { $x + [$master getWidth] }]] [um [expr { $y + [$master getHeight] }]]"
  puts $out "class [$master getType]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [box_text $box]"
      }
    }
  }
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] ne "NULL" } {
      puts $out "obstruction [box_text $box]"
    }
  }
} else {
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $out "outline [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [box_text $box]"
      }
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          puts $out "strap [$net getName] [box_text $box]"
        }
      }
    }
  }
}
puts $out done
close $out
