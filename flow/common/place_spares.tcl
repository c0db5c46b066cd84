# The spares go in once placement's repairs have added their buffers, so
# that every logic cell of the placed design counts in the query, and are
# legalized with the rest held where they stand.
set hook_dir [file dirname [info script]]
source [file join $hook_dir place_repair.tcl]
if { [info exists ::env(PORT_BUFFER_SCRIPT)] } {
  source $::env(PORT_BUFFER_SCRIPT)
}
source [file join $hook_dir spares.tcl]

# the spares as sited, for the figures of legalization's moves
write_db $::env(RESULTS_DIR)/3_5_place_spares.odb

# A cluster stands on logic, and its tie nets take a pin of every spare input.
# Packed into the gaps of pin-dense logic, such as the top engine's OA332
# cells, they left the router a pin it could not reach, so at the top each
# spare keeps SPARE_PADDING sites free on either side.
if { [info exists ::env(SPARE_PADDING)] && $::env(SPARE_PADDING) > 0 } {
  set spare_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend spare_insts [$inst getName]
    }
  }
  set_placement_padding -instances $spare_insts -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
}
detailed_placement
check_placement
