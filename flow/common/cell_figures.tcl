read_db $::env(ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "cell figures: $::env(ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
proc um2 { area } {
  return [expr { double($area) / $::dbu / $::dbu }]
}

proc has_signal_pins { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 1
    }
  }
  return 0
}

proc class_of { master } {
  set name [$master getName]
  if { [$master isBlock] } { return macro }
  if { [string match FILLER* $name] } { return filler }
  if { [string match TAPCELL* $name] } { return tap }
  if { [string match DECAP* $name] } { return decap }
  if { ![has_signal_pins $master] } { return physical }
  return logic
}

proc flavour_of { name } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return other
}

set classes {macro filler tap decap physical logic}
foreach class $classes {
  set count($class) 0
  set area($class) 0
}
foreach vt {SLVT LVT RVT other} {
  set flavour($vt) 0
}
set masters {}
set class_cache {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $class_cache $name] } {
    dict set class_cache $name [list [class_of $master] \
      [expr { wide([$master getWidth]) * [$master getHeight] }] [flavour_of $name]]
  }
  lassign [dict get $class_cache $name] class cell_area vt
  incr count($class)
  set area($class) [expr { $area($class) + $cell_area }]
  if { $class eq "logic" } {
    incr flavour($vt)
  } elseif { $class eq "macro" } {
    dict incr masters $name
    set macro_area($name) $cell_area
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set out [open $::env(FIGURES) w]
puts $out "level $::env(LEVEL)"
puts $out "database $::env(ODB)"
puts $out "design [$block getName]"
puts $out [format "die_area %.3f" [um2 [expr { wide([$die dx]) * [$die dy] }]]]
puts $out [format "core_area %.3f" [um2 [expr { wide([$core dx]) * [$core dy] }]]]
puts $out "instances [llength [$block getInsts]]"
foreach class $classes {
  puts $out [format "class %s %d %.3f" $class $count($class) [um2 $area($class)]]
}
foreach vt {SLVT LVT RVT other} {
  puts $out "flavour $vt $flavour($vt)"
}
dict for {name n} $masters {
  puts $out [format "macro_master %s %d %.3f" $name $n [um2 [expr { $n * $macro_area($name) }]]]
}
puts $out "done"
close $out
puts "cell figures: $::env(LEVEL): [llength [$block getInsts]] instances, $count(logic) logic cells, $flavour(SLVT) SLVT"
