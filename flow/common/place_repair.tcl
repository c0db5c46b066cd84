# The detailed placement step sets no dont-use list of its own, and without
# one the repair would take scan flops, clock gates and the tiny xp cells.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
utl::info FLW 831 [format "place repair: before, setup WNS %.1f TNS %.1f at the slow corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]

repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# legalize what the repair added or resized
detailed_placement
check_placement

estimate_parasitics -placement
utl::info FLW 832 [format "place repair: after, setup WNS %.1f TNS %.1f at the slow corner" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
