# Routing of one step of the ECO: the new and resized cells are legalized with
# every other cell held in place, the nets on them lose their old wires, and the
# router takes only those up again. Between steps the result is extracted, so
# that the next step times every net on its own wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# The global router tells clock nets from the timer, and keeps them on the
# trunk's layers, as in the flow's global route. Without it the rerouted
# trunk nets went down to M2 and came out some 25 ps slower.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] grt_layers.tcl]

set changed {}
set text [open $::env(ECO_CHANGED)]
foreach name [split [read $text] \n] {
  if { $name ne "" } {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      dict set changed $name $inst
    }
  }
}
close $text
utl::info FLW 921 "ECO route: [dict size $changed] new or changed cells"

proc write_result {} {
  write_db $::env(ECO_OUTPUT_ODB)
  if { [info exists ::env(ECO_OUTPUT_SPEF)] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_OUTPUT_SPEF)
  }
}

# a step that changed nothing leaves the wires as they are
if { [dict size $changed] == 0 } {
  write_result
  exit
}

remove_fillers
global_route -start_incremental

# Legalize the changed cells alone. The trunk's cells stand FIRM, so a resized
# one is let go for the legalizer and held again after it.
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set firm {}
dict for {name inst} $changed {
  if { [$inst getPlacementStatus] ni {PLACED UNPLACED} } {
    dict set firm $name [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
dict for {name status} $firm {
  [dict get $changed $name] setPlacementStatus $status
}
check_placement -verbose

# Every net on a changed cell loses its wires and is marked for the global
# router by a fresh connection, since the edits were made in earlier sessions.
set nets {}
dict for {name inst} $changed {
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] $net
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $net_held
  }
  $inst setDoNotTouch $inst_held
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 922 "ECO route: [dict size $nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_result
