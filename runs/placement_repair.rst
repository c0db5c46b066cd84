Both levels, placement with repair
==================================

Runs of ``make lane-place``, ``make lane-views``, ``make top-place`` and
``make top-report`` with the flow of commit 05229d3 and the RTL of commit 22c9e03,
slow corner, 941 ps, placement wire estimates, with the crossing bounds in
force.

Three changes followed the first placements. The scan swap hook now reads
the project constraints again, since replacing the flops had dropped eight
exception statements at the top (four crossing bounds and their hold false
paths); a script compares the synthesis constraints with each stage's and
now finds nothing missing. The lane's pins moved to its west edge, so that
the west stack is the mirrored one. A repair after detailed placement
(``repair_design``, then ``repair_timing -setup`` with a 20 ps margin, then
legalization) gives the clock-tree stage a repaired database.

The RTL of the same round feeds the SRAM falling-edge registers straight
from flops, slices the MAC multipliers and drops the enable of the
broadcast's stage 2. Top synthesis went from 66,775 to 62,596 cells.

::

   tarn_lane  wns max -2.6 before repair, 45.31 after, tns max 0.0
   tarn_eq    worst slack max -157.6 before repair, 70.1 after, tns max 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - tarn_lane
     - tarn_eq
   * - Setup WNS before / after repair
     - -2.6 / +45.3 ps
     - -157.6 / +70.1 ps
   * - TNS after repair
     - 0
     - 0
   * - Placed cells (taps aside)
     - 17,412 (584 taps)
     - 96,576 (8,281 taps), 8 lanes, 11 SRAMs
   * - Utilization
     - 63.3% of the core
     - 68.5% of the core with macros
   * - Scan chains
     - 6 of 344 to 345 flops
     - 48 of 325 to 358 flops

With eight lanes the design holds 8 x 17,412 + 96,576 = 235,872 placed cells,
taps aside. Hold was not repaired (it waits for the clock tree), and the
clock tree, routing and sign-off were not run.
