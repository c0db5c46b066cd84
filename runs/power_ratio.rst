Idle-power ratio at the slow corner
===================================

``make power-ratio`` now prices the same two activity runs of the final
netlists (``workload`` at full load, ``idle`` between bursts) at two corners:
SS, where the ratio is judged against 15%, and TT, shown beside it. Every
library read at SS states 0.63 V and 100 C in its header (the kit's LVT and
RVT cells and the lane's slow view), and the report checks that. The SRAMs
have a TT model only (0.7 V, 25 C) and stay out of the ratio at both corners.
All figures below come from the working tree on commit c375327, with the
lane routed at 06:35.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top layout
     - SS, 0.63 V, 100 C (judged)
     - TT, 0.7 V, 25 C
   * - routed at 10:20, the layout of the earlier 13.05% (copy in
       ``build/topnext``, same size and date)
     - 14.16% (16.32 of 115.24 mW)
     - 13.05% (18.71 of 143.38 mW)
   * - laid out again from synthesis at 13:34 to 13:41 (``base``, present
       when measured)
     - 14.82% (17.23 of 116.25 mW)
     - 13.71% (19.82 of 144.60 mW)

The layout that sign-off reads, after the ECO on the routed top (``final``,
flow of commit c375327, RTL of commit ef65888), measured afterwards with the
same rules::

   idle / full load, standard cells, SS (0.63 V and 100 C): 14.88% (17.31 of 116.36 mW, limit 15%)
   idle / full load, standard cells, TT (0.7 V and 25 C): 13.77% (19.93 of 144.74 mW, shown beside the judged corner)

All three pass, the final layout by 0.12 points only. The ECO's hold
buffers add 0.08 mW between bursts at SS. Dynamic power falls to
about 0.8 of its TT value at 0.63 V, while leakage rises about tenfold at
100 C, and leakage weighs far more on the idle window than on the full load.
The gated lanes draw 1.63 mW between bursts at SS, of which 1.16 mW is
leakage (0.11 mW at TT). The top's cells draw the other 15.60 mW. A one-off
session of the present top's idle window at SS (not part of the target), with
every cell's clock pin traced back to its root multiplexer or regional gate,
splits them as follows.

.. list-table::
   :header-rows: 1

   * - Cells of the top, idle window at SS
     - Cells
     - Power (mW)
   * - registers on the ungated ``dsp_clk``
     - 4,548
     - 5.58, of which 5.04 internal (clock pins)
   * - clock tree of the ungated ``dsp_clk``
     - 303
     - 2.94
   * - registers and clock tree on ``mac_clk``
     - 1,041
     - 0.58
   * - registers and clock tree behind the engine's and the SRAMs' gates
     - 11,755
     - 0.08, leakage only
   * - the ten regional gates
     - 10
     - 0.005
   * - all other cells
     - 
     - 6.42, of which 4.38 switching and 0.27 leakage

The windows, the activity and its full annotation are the same at both
corners.

Random failures
---------------

The logs of the two earlier failures were not kept, so the cause is shown by
reproduction. Three events outside make fail a run of the committed rules at
random, and one race inside it fails a failing run's report. Two runs on one
build folder can fail at both earlier failure points, and a case rewritten
while a run starts fits the first.

Two runs on one build folder share every file name. Two runs started
together: the first moved the second's check log away before the second read
it::

   window: workload: no run log /work/main/build/power_race/check_workload.log.new
   FAIL no workload window

A second run started 3 to 8 seconds after the first, or together with it at
the activity runs, deleted and rewrote ``pins/`` and ``power/`` under the
first, which then read a power report while it was being written. The first
failed three times out of three, and the second passed::

   FAIL idle.u_lane4.groups.json: Expecting value: line 1 column 1 (char 0)

The model rewrites the cases under ``tests/cases`` in place (``make model``,
which the CI script also runs). It did so in this tree at 12:51:51 and at
13:30:47, with the same content. Each of the four runs reads its case when it
starts, so a run that starts during a rewrite reads a short file. The check
run on a copy of the ``workload`` case cut to 300,000 bytes of ``dsp.hex``
stopped at once::

   FATAL: tarn_eq_tb.sv:133: BENCH FAIL dsp.hex has 5085 lines, meta.hex gives 10053

The top was laid out again from synthesis while a run priced the old
layout. Its final database and parasitics were deleted at 13:34, after the
netlists and activity had been taken from them. The committed rules would
have read whatever database was there by then. The new check stopped the
run::

   FAIL ... inputs: /work/main/build/tarn_eq/results/asap7/tarn_eq/base/6_final.odb is gone

Within one make, jobs share one file only: the report that a failing step
writes. Two check runs that time out together under ``make -j3`` (the
self-test's ``timeout`` case) each truncated and wrote it, and left the
shorter message with the tail of the longer one (a last line ``out``). Apart
from that, ``make -j3 power-ratio`` gave activity files equal byte for byte to
a run without ``-j``. The simulator wrote only its own log and activity file,
and used 1.6 GB a run.

Fixes
-----

* ``power-ratio`` and ``power-ratio-selftest`` take a lock on the build
  folder (``flock``) and run the steps in a make of their own. A second run
  waits (``waiting for the run that holds .../lock``) and finds the steps
  done.
* The bench, ``power_tb`` and the SRAM model, with the ``workload`` and
  ``idle`` cases, are copied into ``bench/`` of the build folder, and all
  four runs read that copy. Only files left alone for 2 s that are unchanged
  after the copy are taken. The copy is replaced only when the content
  differs, so a change of the cases now reruns the simulations, and a rewrite
  with the same content does not.
* The record of the database that a netlist came from holds its size and
  date beside its path, so a database put back under an older date gives new
  netlists. The report fails when a database, parasitics file or lane view
  has changed by the end of the run.
* Every step writes a new file under a ``.new`` name and moves it in place,
  and a failing step writes its report under a name of its own first.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Result
   * - ``make power-ratio``, top database of 10:20 given by
       ``POWER_TOP_RESULTS``
     - ``build/power`` (report kept in ``build/power_topnext``)
     - pass, 14.16% at SS
   * - ``make power-ratio`` on the default top database, which was deleted
       and laid out again during the run
     - ``build/power``
     - fail, as it must: ``6_final.odb is gone``
   * - ``make -j3 power-ratio-selftest`` (first try)
     - ``build/power/selftest``
     - fail in the ``timeout`` case: the report of two failing jobs mixed
       (fixed as above)
   * - ``make -j3 power-ratio``
     - ``build/power``
     - pass, 14.82% at SS, 6.0 minutes
   * - ``make -j3 power-ratio`` twice at once, 5 s apart
     - ``build/power_lock``
     - both pass with the same figures; the second waited 6 minutes and
       priced the same runs only
   * - ``make -j3 power-ratio-selftest``
     - ``build/power/selftest``
     - all 12 bad inputs fail with their own fault, 8.6 minutes
   * - ``make -j3 power-ratio`` from an empty folder
     - ``build/power_j3b``
     - pass, report equal to that of ``build/power``, 5.5 minutes

The runs used ``taskset -c 12-14`` and ``TOOL_THREADS=3``.

The self-test has three new cases: a missing slow view of the lane, the lane's
typical view read at SS, and a top database other than the netlists' own::

   FAIL SS: tarn_lane_typical.lib states 0.7 V and 25 C, the corner's cells 0.63 V and 100 C

Not checked
-----------

The SRAMs are left out at SS, since their only model is at TT. Glitch power
is left out at both corners (zero-delay runs). The ECO variants of the top
were not measured. The lock guards one build folder only, and other targets
that read ``tests/cases`` while the model rewrites it are not covered.
