# A driver with a load and no extracted wires is timed as if it had no wire at
# all, so a repair on it would be judged on the wrong delays. Drivers that load
# nothing (unused lane outputs, open carry outputs) have no wires to extract.
proc require_parasitics { label } {
  sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set bare 0
  set missing {}
  foreach line [split $report \n] {
    if { [string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] } {
      continue
    }
    if { ![regexp {^ (\S+)$} $line -> name] } {
      utl::error FLW 931 "parasitics $label: unread line '$line'"
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      utl::error FLW 932 "parasitics $label: no pin $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads 0
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          incr loads
        }
      }
    }
    if { $loads > 0 } {
      lappend missing "$name ([$net getName])"
    } else {
      incr bare
    }
  }
  utl::info FLW 933 "parasitics $label: [llength $missing] loaded drivers without wires, $bare drivers with no load"
  if { [llength $missing] > 0 } {
    utl::error FLW 934 "parasitics $label: no extracted wires on [join $missing {, }]"
  }
}
