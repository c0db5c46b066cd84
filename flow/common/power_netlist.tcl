read_db $::env(ODB)
set block [ord::get_db_block]

# fillers, decaps and taps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# The simulator reports activity by net, and the power tool takes it by pin,
# so every signal net is written with the ports and cell pins on it, a cell
# pin as INSTANCE/PIN.
set out [open $::env(PINS) w]
set nets 0
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set line [list [$net getName]]
  foreach bterm [$net getBTerms] {
    lappend line [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    lappend line "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $out [join $line "\t"]
  incr nets
  incr pins [expr {[llength $line] - 1}]
}
close $out
puts "power netlist: $nets nets, $pins pins and ports"
