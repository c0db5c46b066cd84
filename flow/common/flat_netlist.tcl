read_db $::env(ODB)
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  error "flat netlist: $::env(ODB) holds no design"
}

proc physical_only { master } {
  foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if { [string match $pattern [$master getType]] } {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [physical_only $master] } {
      lappend removed [$master getName]
    }
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
write_verilog -remove_cells $removed $::env(NETLIST)
puts [format "flat netlist: %s: %d instances, %d physical-only masters left out; netlist %s, wires %s" \
  [$block getName] [llength [$block getInsts]] [llength $removed] $::env(NETLIST) $::env(SPEF)]
