# Hold repair in shift mode, on the built clock tree.
#
# In shift mode scan_clk runs through both root multiplexers, so the dsp_clk
# and mac_clk trees carry one clock. The queues' crossings, which func mode
# leaves without a hold check between unrelated clocks, then become paths
# between two trees of one clock, the mac_clk tree some 400 ps ahead of the
# dsp_clk tree. Their hold is repaired here with the shift constraints, in a
# session of its own, since one session keeps one set of constraints. The func
# repairs after global routing keep these cells, which func mode does not time
# for hold.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc shift_hold_line { label } {
  utl::info FLW 891 [format "shift hold %s: hold WNS %.1f TNS %.1f (fast), setup WNS %.1f (slow)" \
    $label [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
    [worst_slack -max -corner slow]]
}

shift_hold_line "before"
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_hold_line "after"
report_checks -path_delay min -corner fast -format full_clock_expanded > $::env(REPORTS_DIR)/4_2_shift_hold.rpt

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
