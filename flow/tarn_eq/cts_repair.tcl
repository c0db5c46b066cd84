# The port budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built, so they are read again here. Reading
# them makes the clocks ideal again, hence the propagation after.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc cts_slack_line { label } {
  utl::info FLW 881 [format "%s: setup WNS %.1f TNS %.1f (slow), hold WNS %.1f TNS %.1f (fast)" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

cts_slack_line "tree repair, before"
repair_timing_helper -setup
repair_timing_helper -hold

# legalize what the repair added or resized
detailed_placement
check_placement -verbose

estimate_parasitics -placement
cts_slack_line "tree repair, after"
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1
}
