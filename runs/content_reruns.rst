Reruns decided by content
=========================

Every stage of both levels now depends on a stamp of its inputs, written by
``scripts/content_stamp.py``, which rewrites the stamp only when the SHA-256
digest of an input file or setting changes. The stamps cover synthesis (RTL,
constraints, synthesis script and the tool settings in tools/), the lane
outline, each level's layout inputs (netlist, constraints, the lane's views,
hooks, ``config.mk`` and command-line settings), the lane's and the top's
clock tree hooks, the top's shift-mode hold repair, global route and final
report hooks, the lane's views and placed DEF, the scan chain traces and the
netlist and wires that flat timing writes from the top's database. The
flow's own stages after the first one compare dates of files in build/ that
only the flow writes, and the hooks that it lists as prerequisites are named
old to it (``-o``), so their dates count for nothing.

The runs below were made on copies of the lane's and the top's build folders
in a scratch cache, under working trees laid out anew with fresh dates from
the current working tree, on core 14. No layout stage of the top was run, and
of the lane only the floorplan.

Taking up an existing build
---------------------------

A build made before the stamps has none, so its first run would redo every
stage. Where the results are known to match the sources, ``make -t`` takes
them up once: it writes the stamps and marks each result current (12 stamps
and 14 results for ``lane-views-final lane-place-def top-final``).

A tree laid out anew
--------------------

In a second tree, laid out after the stamps were written, every source is
newer than every result. ``make -n`` plans no stage; what it prints is the
calls of the flow and the reports that run on every call (the lane's stage
timing and the copies of the final DEF and GDS)::

   $ make -n lane-floorplan
   taskset -c 8-11 make --no-print-directory -f /opt/orfs/flow/Makefile ... floorplan
   $ make -n top-cts
   taskset -c 4-7 make --no-print-directory -f /opt/orfs/flow/Makefile ... cts
   make --no-print-directory -f ./mk/flow_top.mk $TOP_RESULTS/4_2_shift_hold.odb

The flow's own plan for ``finish`` at both levels was ``elapsed`` alone. The
only files written were the stamps' caches (``*.cache``), which keep each
file's digest under its size, dates and inode.

.. list-table::
   :header-rows: 1

   * - New tree, same content
     - Before
     - After
   * - Lane synthesis, outline, layout inputs
     - redone
     - kept
   * - Lane floorplan to finish
     - redone from the floorplan
     - kept
   * - Top synthesis and layout inputs
     - redone
     - kept
   * - Top tree, shift-mode hold, global route
     - redone from the tree
     - kept

A changed input
---------------

A comment in a tree hook of the top clears the tree and what follows; with
the comment taken out again, the stamp returns to its old content and date::

   $ echo "# trunk buffers from the clock plan" >> flow/tarn_eq/trunk.tcl; make -n top-cts
   content stamp build/tarn_eq/stamps/cts: flow/tarn_eq/trunk.tcl changed
   rm -f $TOP_RESULTS/4_* $TOP_RESULTS/5_* $TOP_RESULTS/6_*
   touch $TOP_RESULTS/.cts_inputs
   $ sed -i "$ d" flow/tarn_eq/trunk.tcl; make -n top-cts
   content stamp build/tarn_eq/stamps/cts: back to its content before make -n

A new shift-mode hold margin redoes the hold repair alone, and a comment in
the final report's hook the last stage alone::

   $ make -n top-cts TOP_SHIFT_HOLD_MARGIN=16
   content stamp build/tarn_eq/stamps/shift_hold: margin changed
   rm -f $TOP_RESULTS/4_2_shift_hold.odb
   $ echo "# resistance of M8 and M9" >> flow/tarn_eq/layer_rc.tcl; make -n top-final
   content stamp build/tarn_eq/stamps/finish: flow/tarn_eq/layer_rc.tcl changed
   rm -f $TOP_RESULTS/6_*

A new utilization plans the lane's outline. A comment in the lane's pin
script plans the floorplan, which was then run (20 s). After it, the flow's
own plan for ``finish`` holds every later stage::

   $ make -n lane-floorplan LANE_UTILIZATION=0.61
   content stamp build/tarn_lane/stamps/outline: outline changed
   ... ./flow/tarn_lane/outline.tcl
   $ echo "# pins on the lane edges" >> flow/tarn_lane/pins.tcl; make -n lane-floorplan
   content stamp build/tarn_lane/stamps/layout: flow/tarn_lane/pins.tcl changed
   rm -f $LANE_RESULTS/1_synth.* $LANE_RESULTS/2_* $LANE_RESULTS/3_*
   $ make lane-floorplan LANE_CPUS=14 TOOL_THREADS=1
   $ make -n lane-floorplan
   taskset -c 14 make --no-print-directory -f /opt/orfs/flow/Makefile ... floorplan
   flow's own plan for finish: do-3_1_place_gp_skip_io ... do-4_1_cts ... do-5_1_grt ... do-6_report elapsed

``make -n`` plans by content as far as the first stage whose inputs changed.
Whether the stages after it run again is decided once that stage has written
its results, by their content. The flow's calls are only printed under
``make -n``, so its own plan was taken by calling it with ``-n``.

Stamp self-test
---------------

``make content-stamp-selftest`` passed its 11 cases. It failed as it must with
three broken copies of the script: one that hashed sizes (``new_content:
FAIL: the stamp was not rewritten after a change of content at the same size
and date``), one that hashed dates (``new_dates`` and ``moved_tree`` failed)
and one that rewrote the stamp on every run (``again`` failed).

Cost
----

The top's final database (224 MB) took 0.25 s to hash. With the cache, a
stamp costs the start of Python alone, about 0.2 s through the installed
shim, so a call of ``make top-final`` spends some 2 s on its stamps.

Not run
-------

CI was not run. The stamps of the lane's views and placed DEF, the scan
traces and flat timing were not exercised beyond ``make -n`` and the
measurement above. ``make -n`` writes the stamps (and nothing else), so it
must not be run against a build folder that another run is using.
