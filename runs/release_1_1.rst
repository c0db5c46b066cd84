Release 1.1
===========

Release 1.1 adds the shift-mode timing models of ``tarn_eq``, corrects the
models' setup for the late delay of slow-edged input wires, gives every net
extracted wires before the top's ECO repairs hold, and records a verdict and
a run for every mutant that the bench leaves alive. It was cut as release 1.0
was: ``make signoff`` from a clean checkout with an empty build folder, then
the sign-off command's release run at both levels, then ``make handoff`` and
``make handoff-check``. Every figure in this record comes from these runs, on
commit bd8c988 (RTL of commit ef65888, unchanged since release 1.0). The
later commits add the mutant proofs, their CI step, the tools' notes and the
records, and change no file that ``make signoff`` or the release runs read.

Set-up
------

* A fresh clone of commit bd8c988, with ``build/`` a new, empty link to a
  cache folder, and the locked limits beside the clone where the sign-off
  command looks for them. ``git status`` was empty before each release run.
* Thread counts as committed: four threads for every layout tool, the lane's
  flow on cores 8 to 11, the top's on cores 4 to 7, and eight jobs for the
  sign-off runs inside ``make signoff`` (``SIGNOFF_JOBS``, new in this
  release; release 1.0 gave the same recorded figures at four and eight).
* The machine has 15 cores and 48 GB. The largest resident set of a single
  process under ``make signoff`` was 14.8 GB (``/usr/bin/time -v``).

``make signoff``
----------------

One call, ``make signoff``, from 00:19 to 01:57 UTC on 26 December 2026:
1 h 37 min 58 s of wall time, exit status 0. All 16 content stamps began with
"no stamp yet", so every result was rebuilt from committed files, both passes
of the top's ECO included.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lane synthesis, layout to GDS, views per corner
     - 2 min
     - 16,080 cells at synthesis
   * - ``signoff-lane``
     - 13 min
     - SIGNOFF PASS, 28 checks
   * - top synthesis, layout, ECO (``make top-final``)
     - 12 min
     - layout as in Top level, closure (below)
   * - ``signoff-top``
     - 58 min
     - SIGNOFF PASS, 30 checks
   * - own checks, ``flat-timing`` to ``handoff-check``
     - 13 min
     - every one passes

The times come from the dates of each step's last output. The sign-off
command's verdict lines inside ``make signoff``::

   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarn_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs include the record check (``runs/signoff.csv``): 23 of 23 figures
agree at the lane and 24 of 24 at the top.

The lane's final DEF has the MD5 sum of release 1.0's, since nothing that
builds it changed. The top's final DEF and netlist have the MD5 sums of the
layout that ``make top-final`` built from commit decafc0 on a copy of the
release 1.0 build (run record Top level, closure, section Wires for every
repair), so the figures there are those of this release.

The own checks, as they printed in this run::

   flat-timing     func SS setup +24.04 ps, shift SS setup +313.55 ps,
                   func FF hold +7.13 ps, shift FF hold +14.73 ps, 0 failing
   trunk-report    pass partition pins within 8.9 ps, limit 20 (over the planned 5 ps)
                   pass skew across dsp_clk 27.9 ps (nominal 501.4 to 529.3), limit 100
                   pass latest 555.8 ps at u_ctrl.stored_valid[156]$_DFFE_PP_/CLK,
                        earliest 476.3 ps at u_broadcast.tap_data[64]$_DFF_P_/CLK
   cell-figures    tarn_lane 17485 logic cells, 63.2%; tarn_eq own 79502, 27.7%;
                   all 219382; SLVT 0 at each level; pass
   power-ratio     idle / full load, standard cells, SS (0.63 V and 100 C):
                   14.88% (17.31 of 116.36 mW, limit 15%)
                   TT (0.7 V and 25 C): 13.77% (19.94 of 144.74 mW)
   scan-shift-final  6 of 6 lane chains and 96 of 96 top chains pass
   reset-x         671 dsp_clk and 246 mac_clk samples checked, 0 unknown, 0 wrong: PASS
   shift-exception-check
                   pass 1436 endpoints of the queues' crossings are D inputs of
                        scan flops with the enable held at 1
   gate-check      12 of 12 runs BENCH PASS with every gate enable checked
   handoff-check   PASS SS, TT, FF, func and shift, at 20 ps and at 80 ps:
                   checks and latencies within 2.0 ps of flat timing,
                   clock-to-output no narrower; PASS abstract; PASS func and
                   shift at SS and FF: the sign-off slacks, outputs less their
                   common clock credit, no warning

Release run, ``tarn_lane``
--------------------------

``signoff run signoff/tarn_lane.toml --release -j 4`` (cores 8 to 11) in the
same clone, from 00:34 to 01:01 UTC (27 min). It started once ``make
signoff`` had finished the lane's sign-off, and so ran beside the top's layout
stages and the first 15 minutes of the top's sign-off run. It reads the
lane's layout only, which no later step writes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 636 s
   PASS  gatesim      24 of 24 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 1575 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Release run, ``tarn_eq``
------------------------

``signoff run signoff/tarn_eq.toml --release -j 8`` in the same clone,
started when ``make signoff`` had ended, from 01:57 to 02:54 UTC (56 min
33 s). For its last 25 minutes a CI rehearsal of commit 42c9ab5 ran beside it
in another clone (19 of 19 steps passed)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  slack        42 of 42 items passed, 602 s
   PASS  lvs          7 of 7 items passed, 1021 s
   PASS  power        4 of 4 items passed, 1151 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 2648 s
   PASS  drc          3 of 3 items passed, 3374 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 252764 markers lie in 17 rules that stock blocks break too, and are not judged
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
     - +5.7 ps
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
     - 26 of 30, 17 of 20 (one more set aside)
   * - DRC
     - 0
     - 0 in 200 of 1000 windows

The mutants of both draws that the bench leaves are decided in the run
record Survivors of the mutant draws. The sign-off command does not count
those proofs.

``make handoff``
----------------

``make handoff`` in the same clone after the release runs, from 02:57 to
03:01 UTC (4 min 24 s), wrote all six kinds of view into ``build/handoff``:
GDS, LEF, Liberty of func mode (``tarn_eq_slow.lib``, ``tarn_eq_typical.lib``,
``tarn_eq_fast.lib``) and of shift mode (``tarn_eq_shift_slow.lib``,
``tarn_eq_shift_typical.lib``, ``tarn_eq_shift_fast.lib``), netlist, SPEF per
corner of the top and the lane, and func and shift SDC. Each model session
added its inputs' wire growth to the setup tables, at most 2.51 ps (SS),
2.52 ps (TT) and 2.54 ps (FF) at ``smp_data[219]`` in func mode, and 6.43,
6.45 and 6.49 ps at ``scan_in[94]`` in shift mode. ``make handoff-check``
then passed (2 min 44 s): the func and shift models at SS, TT and FF within
2.0 ps of flat timing at 20 ps and at 80 ps of input slew, the abstract, and
the constraints of both modes at SS and FF. ``make -f mk/handoff.mk
handoff-selftest`` passed all eight of its bad inputs, among them the slow
shift model with its ``scan_clk`` latency 5 ps late and a corrected model
given its wire growth a second time::

   selftest lib_shift_latency: pass: FAIL shift SS at 20 ps: 4 differences or gaps, first: clock latency scan_clk min_rise differs by +5.00 ps, over 2.0 ps
   selftest wire_growth_twice: pass: FAIL handoff_wire_growth: .../views/corrected.lib holds the growth already

A further model check at 60 ps of input slew, between two index points of the
tables, passed too, with setup up to 0.95 ps and hold up to 0.68 ps from flat
timing (``make -f mk/handoff.mk handoff-check-lib HANDOFF_CHECK_SLEW=60``).

Not run in this release: the own checks' self-tests other than the hand-off
one (they were last run on the changed scripts in the working tree, as the
records of those scripts say), and ``make eco-parasitics-selftest``, which
was run once on the ECO of commit decafc0 (run record Top level, closure).
