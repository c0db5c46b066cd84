# ASAP7 has one set of extraction rules, so every corner's file holds the same
# wires. One is written for each corner that the parent reads.

read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach spef $::env(SPEF_FILES) {
  write_spef $spef
}
