# The spares go in once placement's repairs have added their buffers, so
# that every logic cell of the placed design counts in the query, and are
# legalized with the rest held where they stand.
set hook_dir [file dirname [info script]]
source [file join $hook_dir place_repair.tcl]
source [file join $hook_dir spares.tcl]

# the spares as sited, for the figures of legalization's moves
write_db $::env(RESULTS_DIR)/3_5_place_spares.odb

detailed_placement
check_placement
