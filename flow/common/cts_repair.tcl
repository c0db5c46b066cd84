# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree is built. They are read again
# here, and the repair that the tree step skips runs on them. The flow has
# dropped SDC_FILE by this step, so the files come under a name of their own.
set ::clock_tree_built 1
foreach sdc $::env(REPAIR_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

utl::info FLW 841 [format "tree repair: before, setup WNS %.1f TNS %.1f (slow), hold WNS %.1f (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]

repair_timing_helper

# legalize what the repair added or resized
detailed_placement
check_placement -verbose

estimate_parasitics -placement
utl::info FLW 842 [format "tree repair: after, setup WNS %.1f TNS %.1f (slow), hold WNS %.1f TNS %.1f (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
