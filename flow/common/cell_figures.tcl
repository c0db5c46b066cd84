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

# Spares are counted apart from the logic, so that every figure of the logic
# stays comparable with the layouts that had none.
proc spare_cluster { name } {
  if { [regexp {^(spare_[a-z]+_[0-9]+)_(tielo|tiehi|[a-z0-9]+_[0-9]+)$} $name -> cluster] } {
    return $cluster
  }
  return ""
}

set classes {macro filler tap decap physical logic spare}
foreach class $classes {
  set count($class) 0
  set area($class) 0
}
foreach vt {SLVT LVT RVT other} {
  set flavour($vt) 0
}
set masters {}
set class_cache {}
set spares {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $class_cache $name] } {
    dict set class_cache $name [list [class_of $master] \
      [expr { wide([$master getWidth]) * [$master getHeight] }] [flavour_of $name]]
  }
  lassign [dict get $class_cache $name] class cell_area vt
  if { $class eq "logic" } {
    if { [spare_cluster [$inst getName]] ne "" } {
      set class spare
      lappend spares $inst
    } else {
      lappend logic_cells $inst
    }
  }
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

# A spare is in use once an output drives a net or an input has moved to a
# net other than its cluster's ties. A tie cell is in use once its net reaches
# anything outside its own cluster. An input on no net is reported as open
# rather than in use.
proc spare_state { inst } {
  set name [$inst getName]
  set cluster [spare_cluster $name]
  set ties [list ${cluster}_lo ${cluster}_hi]
  set open {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    set net_name [expr { $net eq "NULL" ? "" : [$net getName] }]
    if { [$mterm getIoType] eq "INPUT" } {
      if { $net_name eq "" } {
        lappend open $pin
      } elseif { $net_name ni $ties } {
        return "used:$pin"
      }
      continue
    }
    if { $net_name eq "" } {
      continue
    }
    if { ![regexp {_tie(lo|hi)$} $name -> level] } {
      return "used:$pin"
    }
    if { $net_name ne "${cluster}_$level" || [llength [$net getBTerms]] > 0 } {
      return "used:$pin"
    }
    foreach load [$net getITerms] {
      if { [spare_cluster [[$load getInst] getName]] ne $cluster } {
        return "used:$pin"
      }
    }
  }
  if { [llength $open] > 0 } {
    return "open:[join $open ,]"
  }
  return free
}

proc centre { inst } {
  set box [$inst getBBox]
  return [format "%.4f %.4f" [expr { [$box xCenter] / double($::dbu) }] [expr { [$box yCenter] / double($::dbu) }]]
}

# each spare, then each logic cell's centre for the distances
foreach inst $spares {
  set master [$inst getMaster]
  puts $out [format "spare %s %s %.4f %s %s" [$inst getName] [$master getName] \
    [um2 [expr { wide([$master getWidth]) * [$master getHeight] }]] [centre $inst] [spare_state $inst]]
}
foreach inst $logic_cells {
  puts $out "cell [centre $inst] [$inst getName]"
}
puts $out "done"
close $out
puts "cell figures: $::env(LEVEL): [llength [$block getInsts]] instances, $count(logic) logic cells, $flavour(SLVT) SLVT, $count(spare) spares"
