# A functional ECO in metal: the planned connections are made on spare cells
# that stand where the base placed them, every net that gains or loses a pin
# loses its wires, and the router takes up those nets alone. No cell is
# added, moved or removed, fill included.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# clock nets keep to the trunk's layers, as in the flow's global route
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(ECO_GRT_LAYERS)

proc find_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return NULL
}

global_route -start_incremental

set touched {}
set created 0
set count 0
set text [open $::env(ECO_EDITS)]
foreach line [split [read $text] \n] {
  if { $line eq "" } {
    continue
  }
  lassign [split $line \t] action inst_name pin net_name
  if { $action ne "connect" } {
    utl::error FLW 951 "ECO: unknown edit $line"
  }
  set inst [find_object Inst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 952 "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 953 "ECO: $inst_name has no pin $pin"
  }
  set net [find_object Net $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }

  # spares and their tie nets are held against the repairs, not against this
  set old [$iterm getNet]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if { $held ne "NULL" } {
      dict set touched [$held getName] [list $held [$held isDoNotTouch]]
      $held setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  incr count
}
close $text
dict for {name entry} $touched {
  lassign $entry net held
  $net setDoNotTouch $held
}
utl::info FLW 954 "ECO: $count connections, $created new nets, [dict size $touched] nets to route again"

# every touched net is routed anew
set names [open $::env(ECO_REROUTED) w]
dict for {name entry} $touched {
  set net [lindex $entry 0]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $names $name
}
close $names
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_spares_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_spares_maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_spares_antennas.log
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_ODB)
