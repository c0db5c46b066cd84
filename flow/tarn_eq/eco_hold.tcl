# Hold repair of one mode on the routed database, timed on the wires that were
# extracted after the previous step's changes had been routed.
#
# In shift mode the chain outputs are judged twice: here, with the lanes as
# Liberty views, their reference is the mean clock arrival over the top's own
# registers, and in flat timing over the lanes' registers as well, which lies
# some 50 ps later at the fast corner. The chain ends on the mac_clk tree
# launch well before either mean, so the scan outputs are repaired here against
# a reference moved later by ECO_SCAN_OUT_HOLD_MARGIN.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] parasitics_check.tcl]
read_db $::env(ECO_INPUT_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set mode $::env(ECO_HOLD_MODE)
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
require_parasitics "$mode hold"

proc hold_line { label } {
  utl::info FLW 911 [format "%s hold ECO %s: hold WNS %.1f TNS %.1f (fast), setup WNS %.1f (slow)" \
    $::mode $label [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
    [worst_slack -max -corner slow]]
}
hold_line "before"

# chain outputs against the later reference
if { $mode eq "shift" } {
  set reference [at_mean_arrival scan_clk]
  set_output_delay {*}$reference -min [expr { -$::env(ECO_SCAN_OUT_HOLD_MARGIN) }] [get_ports scan_out*]
  hold_line "with the scan outputs' margin"
}

# the flow's margin in func mode, the ECO's own in shift
set margin [expr { $mode eq "shift" ? $::env(ECO_SHIFT_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if { [worst_slack -min -corner fast] < $margin } {
  repair_timing -hold -hold_margin $margin -verbose
}
hold_line "after"

set out [open $::env(ECO_CHANGED) w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
    puts $out $name
  }
}
close $out
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/6_eco_${mode}_hold.rpt
write_db $::env(ECO_OUTPUT_ODB)
