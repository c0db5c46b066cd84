# Nominal clock arrivals at the slow corner, at every clock pin that dsp_clk reaches,
# written as CSV with the region that each pin belongs to. Derates are taken off here
# and applied by the report.

source [file join [file dirname [info script]] asap7_libs.tcl]
foreach lib [concat [asap7_libs SS $::env(LIB_VT)] $::env(LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  }
  default {
    error "clock arrivals: PARASITICS is placement, global_routing or extract"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

proc is_gate { inst } {
  foreach pattern $::env(CLOCK_GATE_MASTERS) {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_value { pin property } {
  set value [get_property $pin $property]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    return ""
  }
  return [format %.2f $value]
}

set out [open $::env(ARRIVALS) w]
puts $out "kind,name,master,region,rise,fall,slew"

proc row { kind iterm region } {
  set inst [$iterm getInst]
  set pin [sta::db_to_sta_pin $iterm]
  puts $::out [join [list $kind [get_full_name $pin] [[$inst getMaster] getName] $region \
    [pin_value $pin arrival_max_rise] [pin_value $pin arrival_max_fall] \
    [pin_value $pin slew_max_rise]] ,]
}

# from the root multiplexer through buffers, inverters and gates to the clock pins
set block [ord::get_db_block]
set port_net [[$block findBTerm dsp_clk] getNet]
set mux_input {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    set mux_input $iterm
  }
}
row root $mux_input ungated
set queue [list [list [output_net [$mux_input getInst]] ungated]]
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net region
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_gate $inst] } {
      set gated [[$inst findITerm GCLK] getNet]
      set name [$inst getName]
      foreach load [$gated getITerms] {
        if { [[[$load getInst] getMaster] getName] eq $::env(LANE_MASTER) } {
          set name [[$load getInst] getName]
        }
      }
      row gate $iterm $name
      lappend queue [list $gated $name]
    } elseif { [$master getName] eq $::env(LANE_MASTER) } {
      row partition $iterm $region
    } elseif { [$master isBlock] || [$master isSequential] } {
      row sink $iterm $region
    } elseif { [output_net $inst] ne "NULL" } {
      lappend queue [list [output_net $inst] $region]
    }
  }
}
close $out
puts "clock arrivals: written to $::env(ARRIVALS)"
