Lane partition, sign-off
========================

``signoff run signoff/tarn_lane.toml -j 4 --record`` on the lane built by
``make lane-final lane-views-final`` from commit 1e08daa (flow) and the RTL of
commit 22c9e03. Both modes (func and shift) at SS, TT and FF with extracted
parasitics. It took 33 minutes and about 3 GB.

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tarn_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The lane's clock tree has 66 LVT buffers in three levels on M5 wire values.
Insertion at the slow corner is 152 ps from the pin, of which about 29 ps is
the driving cell that the constraints put on the port, so the lane's own tree
is 124 to 128 ps against the 110 ps of the plan's trunk budget. The top's
trim has to be that much shorter. An RVT tree had given about 160 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +39.1 / +171.6 / +203.1 ps
   * - Hold slack, func, SS / TT / FF
     - +31.3 / +20.7 / +14.5 ps
   * - Clock skew, clock slew at TT
     - 4.4 ps, 27.3 ps
   * - Static IR drop (limit 1%)
     - 0.17%
   * - Power on the workload, TT
     - 11.28 mW
   * - Placed cells, utilization
     - 17,485, 63.6%
   * - Wire length, vias, router violations
     - 99,080 um, 179,838, 0
   * - DRC beyond a stock block's, stock markers
     - 0, 22,949

Global routing overflowed 1,572 tracks in its first pass and none after four
more rounds. Detailed routing went from 1,480 violations to none in five
iterations. The M5 straps were set at half the first pitch after the flow's
own drop estimate read 1.5%; the sign-off's drop on the workload is 0.17%.
The figures are recorded in runs/signoff.csv. The top's sign-off was not run.

.. image:: tarn_lane_final.png

Run again on the RTL of commit bf37766
--------------------------------------

The lane's bench is the top's, so the RTL change of commit bf37766 (the
broadcast's tap words on the engine's clock) changed files that the lane's
sign-off reads, and the top's levels check refused the old record. The same
command on the same lane layout gave SIGNOFF PASS again, with the figures
above (setup +39.1 ps, hold +14.5 ps, 11.28 mW).

Run again on the frozen limits and the RTL of commit ef65888
------------------------------------------------------------

The limits of the freeze set the lane's size at 16,000 cells (at most
32,000) and its die area at most 4,512 um2, and the RTL of commit ef65888
changed the top's engine gate and the bench's ``runt`` case. The same command
on the same lane layout gave SIGNOFF PASS twice, once on the new limits with
the RTL of commit bf37766 and once on commit ef65888: 27 checks passed,
synthesized cells 16,080, die area 4,510.6 um2, setup +39.1 ps (SS), hold
+14.5 ps (FF), IR 0.17%, mutants 30 of 30 and 15 of 20.

Release run
-----------

``signoff run signoff/tarn_lane.toml --release -j 4`` in a clean clone of
commit 95d27f2, whose build folder the clone's own ``make lane-views-final``
had filled (byte for byte the layout above), with the locked limits beside it
(20 min)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 359 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release run also compares the recorded figures (runs/signoff.csv) with its
own, and all 23 agree. The release run of both levels on commit 7d11c1b is
recorded in Release 1.0.
