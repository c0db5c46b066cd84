Release 1.0
===========

The release run of ``tarn_eq`` and its lane ``tarn_lane``: ``make signoff``
from a clean checkout with an empty build folder, then the sign-off command's
release run at both levels, then ``make handoff``. Every figure in this record
comes from these runs, on commit 7d11c1b, whose RTL is that of commit ef65888
and whose flow is that of commit c375327 (the later commits change the
hand-off constraint scripts' wording and the records only).

Set-up
------

* A fresh clone of commit 7d11c1b, with ``build/`` a new, empty link to a
  cache folder, and the locked limits beside the clone where the sign-off
  command looks for them. ``git status`` was empty before each release run.
* Thread counts as committed: the lane's flow on cores 8 to 11, the top's on
  cores 4 to 7, four threads for each tool and for the sign-off runs inside
  ``make signoff`` (``-j 4``). The top's release run used ``-j 8``, with
  nothing else running on the machine.
* The machine has 15 cores and 48 GB. The largest resident set of a single
  process under ``make signoff`` was 13.7 GB (``/usr/bin/time -v``).

``make signoff``
----------------

One call, ``make signoff``, from 17:10 to 19:44 UTC on 25 December 2026:
2 h 33 min 49 s of wall time, exit status 0. Every stage started from no
stamp ("content stamp ...: no stamp yet"), so every result below was rebuilt
from committed files, the top's two ECO passes included.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lane synthesis, layout to GDS, views per corner
     - 2 min
     - 16,080 cells at synthesis
   * - ``signoff-lane``
     - 18 min
     - SIGNOFF PASS, 28 checks
   * - top synthesis, layout, ECO (``make top-final``)
     - 8 min
     - layout equal byte for byte to the signed one (below)
   * - ``signoff-top``
     - 1 h 54 min
     - SIGNOFF PASS, 30 checks
   * - own checks, ``flat-timing`` to ``handoff-check``
     - 11 min
     - every one passes

The times come from the dates of each step's last output. The sign-off
command's verdict lines inside ``make signoff``::

   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarn_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs include the record check (``runs/signoff.csv``): 23 of 23 figures
agree at the lane and 24 of 24 at the top.

The layouts are the ones signed off before (run records Top level, closure
and Lane partition, sign-off): the lane's final DEF, database and netlist and
the top's final DEF, database and netlist have the same MD5 sums as those
built in the working tree, and the lane's LEF and Liberty views are equal byte
for byte. The GDS files differ in their header dates.

The own checks, as they printed in this run::

   flat-timing     func SS setup +24.02 ps, shift SS setup +313.55 ps,
                   func FF hold +7.13 ps, shift FF hold +14.73 ps, 0 failing
   trunk-report    pass partition pins within 8.4 ps, limit 20 (over the planned 5 ps)
                   pass skew across dsp_clk 27.4 ps (nominal 501.4 to 528.8), limit 100
                   pass latest 555.2 ps at u_ctrl.stored_valid[156]$_DFFE_PP_/CLK,
                        earliest 476.3 ps at u_broadcast.tap_data[64]$_DFF_P_/CLK
   cell-figures    tarn_lane 17485 logic cells, 63.2%; tarn_eq own 79470, 27.7%;
                   all 219350; SLVT 0 at each level; pass
   power-ratio     idle / full load, standard cells, SS (0.63 V and 100 C):
                   14.88% (17.31 of 116.36 mW, limit 15%)
                   TT (0.7 V and 25 C): 13.77% (19.93 of 144.74 mW)
   scan-shift-final  6 of 6 lane chains and 96 of 96 top chains pass
   reset-x         671 dsp_clk and 246 mac_clk samples checked, 0 unknown, 0 wrong: PASS
   shift-exception-check
                   pass 1436 endpoints of the queues' crossings are D inputs of
                        scan flops with the enable held at 1
   gate-check      12 of 12 runs BENCH PASS with every gate enable checked
   handoff-check   PASS SS, TT, FF: checks and latencies within 2.0 ps of flat
                   timing, clock-to-output no narrower; PASS abstract; PASS func
                   and shift at SS and FF: the sign-off slacks, outputs less
                   their common clock credit, no warning

Release run, ``tarn_lane``
--------------------------

``signoff run signoff/tarn_lane.toml --release -j 4`` (cores 8 to 11) in the
same clone, from 17:30 to 17:52 UTC (22 min). It started once ``make
signoff`` had finished the lane's sign-off, and so ran beside the top's
layout stages and the first 14 minutes of the top's sign-off run (memory in
use was not logged in that window; from 17:57 on, with the top's sign-off
alone, it stayed under 19 GB). It reads the lane's layout only, which no later
step writes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Release run, ``tarn_eq``
------------------------

``signoff run signoff/tarn_eq.toml --release -j 8`` in the same clone,
started when ``make signoff`` had ended, from 19:44 to 20:41 UTC (56 min 41 s;
the same checks took 1 h 54 min at ``-j 4`` inside ``make signoff``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  slack        42 of 42 items passed, 558 s
   PASS  lvs          7 of 7 items passed, 977 s
   PASS  power        4 of 4 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  mutants      2 of 2 items passed, 2677 s
   PASS  drc          3 of 3 items passed, 3381 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 252729 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tarn_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report marks the run as a release run with nothing left unrun. The
figures of both release runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - tarn_lane
     - tarn_eq
   * - func setup, SS
     - +39.1 ps
     - +31.0 ps
   * - func hold, FF
     - +14.5 ps
     - +5.8 ps
   * - shift setup, SS; shift hold, FF
     - +7,211.0 ps; +14.5 ps
     - +320.9 ps; +15.3 ps
   * - synthesized cells (limit)
     - 16,080 (32,000)
     - 62,722 (126,000)
   * - die area (goal)
     - 4,510.6 um2 (4,512)
     - 98,308.7 um2 (98,310)
   * - static IR drop (limit)
     - 0.17% (1%)
     - 1.95%, 13.7 mV (2%)
   * - power on the workload, TT
     - 11.28 mW
     - 169.29 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 98.6%
   * - mutants caught of drawn, general and control draws
     - 30 of 30, 15 of 20
     - 26 of 30, 17 of 20
   * - DRC
     - 0
     - 0 in 200 of 1000 windows

``make handoff``
----------------

``make handoff`` in the same clone after the release runs, from 20:41 to
20:44 UTC (2 min 54 s), wrote all six kinds of view into ``build/handoff``
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner of the top and
the lane, func and shift SDC). Apart from the GDS's header dates, they are
equal byte for byte to the views that the working tree's build folder holds
from the same layouts. ``make handoff-check`` on them then passed again
(1 min 17 s): the model, abstract and constraint checks gave PASS at every
corner and mode, as in ``make signoff`` above.
