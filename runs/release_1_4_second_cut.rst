Release 1.4, second cut
=======================

The second cut of release 1.4 signs off both levels. Its RTL, constraints,
flow and layouts are those of the first cut (``runs/release_1_4.rst``),
built again from the same sources; what changed is the locked testbench and
what the project had set up around its old check.

The locked testbench
--------------------

The first cut failed sign-off at both levels on one check of the locked
testbench, which wanted ``s_axis_tready`` low at every ``mac_clk`` edge at
which either reset pin was low, the rule that release 1.4 replaces
(specification, Resets). The lock now holds new versions of
``tb/tarn_eq_tb.sv``, ``tb/reset_x/reset_x_tb.sv`` and
``tb/reset_x/README.rst``, and commit de04986 copies them unchanged:

* ``check_ready`` still wants ``s_axis_tready`` low at every ``mac_clk`` edge
  while ``mac_rst_n`` is low. With ``dsp_rst_n`` falling alone it must be
  known at the first two ``mac_clk`` edges after the fall (three where the
  fall comes less than 20 ps before the first edge), and low at every later
  edge until the release.
* The four-state run checks ``s_axis_tready`` from the assertion of
  ``mac_rst_n``, low while ``mac_rst_n`` is low, and with ``dsp_rst_n`` alone
  from the sample after the second ``mac_clk`` edge after the fall (third as
  above).

The same commit takes out what stood only for the old check: the eight
pending rows of ``bench``, ``gatesim``, ``coverage`` and ``mutants`` at both
levels (``signoff/pending`` is empty), the listed misses of
``tests/listed/`` and the verdict scripts that read them (``make
gate-check``, ``make leaf-gate-check`` and ``make reset-x`` judge every run
as in release 1.3 again), and ``make function-standin`` with its two
configurations. The port-only reset benches (``make reset-flush``, ``make
reset-phantom``) stay as own checks.

Before the cut, on the same RTL in a development build:
``signoff run --only lock,design,bench,coverage,mutants`` passed at both
levels (top: bench 17 of 17; lane: bench 15 of 15), ``make reset-x`` gave
0 unknown and 0 wrong samples and its self-test failed as it must, and
``make gate-check`` and ``make leaf-gate-check`` passed 12 of 12 runs each.

Commit 96a4bff then states three rules of the specification and the
interface as the design does them (no design change).

Release runs
------------

Cut from a fresh clone of commit 96a4bff with ``build/`` a new, empty link to
a cache folder, ``git status`` empty before each run, four threads for every
layout tool.

``make signoff SIGNOFF_JOBS=11``, one call, from 18:44 to 19:44 UTC on
27 December 2026: 59 min 38 s of wall time, exit status 0, largest resident
set 15.5 GB (``/usr/bin/time -v``), beside a CI run for its first 15
minutes. Every content stamp began with "no stamp yet". The verdict lines
and own checks as they printed:

.. code-block:: text

   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tarn_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clamp-bench        bounds, dropped, full, shift, last: pass
   reset-alone        phantom, ready, drops: pass
   reset-flush        pass: 10 rounds, 41 one-word bursts, 23 reports flushed,
                      26 started and 26 completed
   reset-phantom      pass: 1130 of 1130 reports before 144 falls, 0 reports
                      that no burst built
   flat-timing        func SS setup +14.82 ps, shift SS setup +384.84 ps,
                      func FF hold +10.06 ps, shift FF hold +10.41 ps
   trunk-report       pass partition pins within 9.1 ps, limit 20 (over the planned 5 ps)
                      pass skew across dsp_clk 29.4 ps (nominal 499.6 to 529.0), limit 100
                      pass latest 555.5 ps at u_report_fifo.mem[3][62]$_DFFE_PP_/CLK,
                           earliest 474.6 ps at u_broadcast.tap_data[1657]$_DFF_P_/CLK
   cell-figures       tarn_lane 17448 logic cells, 63.2%; tarn_eq own 82672, 28.4%;
                      all 222256; SLVT 0; spares lane 225 (1.40%), top 2064 (3.29%); pass
   power-ratio        SS: 6.10% (7.05 of 115.51 mW, limit 15%, target 12%)
                      TT: 4.86% (6.97 of 143.57 mW)
   scan-shift-final   96 of 96 top chains and 6 of 6 lane chains pass
   reset-x            671 dsp_clk and 246 mac_clk samples checked, 0 unknown, 0 wrong; PASS
   shift-exception-check
                      pass 1436 endpoints of the queues' crossings are D inputs of
                           scan flops with the enable held at 1
   gate-check         12 of 12 runs BENCH PASS
   leaf-gate-check    12 of 12 runs BENCH PASS
   handoff-check      PASS SS, TT, FF, func and shift, at 20 ps and at 80 ps;
                      PASS abstract; PASS func SS, func FF, shift SS and shift FF

Every figure equals the first cut's, so the layouts and their analysis came
out the same from the same sources.

Release run of ``tarn_lane``: ``signoff run signoff/tarn_lane.toml
--release -j 12 --out build/signoff/release_tarn_lane``, commit 96a4bff, from
19:44 to 19:51 UTC::

   PASS  bench        15 of 15 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 327 s
   PASS  gatesim      24 of 24 items passed, 338 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures: setup +44.3 ps (SS), hold +14.6 ps (FF), 11.25 mW, drop 0.17%;
lines 100% (67 of 67) and branches 100% (16 of 16); mutants 30 of 30 (4
others proved equivalent) and 15 of 20 in control logic, survivors 96, 98,
103, 106 and 108, the five that no port of the top sees
(``make mutant-lane-proofs``); every run passes on the synthesized and the
final netlist from four start states; no DRC violation in its 36 windows of
50.

Release run of ``tarn_eq``: ``signoff run signoff/tarn_eq.toml --release
-j 12 --out build/signoff/release_tarn_eq``, commit 96a4bff, from 19:52 to
20:23 UTC (30 min 57 s, largest resident set 16.1 GB), after the lane's
release run::

   PASS  bench        17 of 17 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  slack        42 of 42 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 437 s
   PASS  power        4 of 4 items passed, 661 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1836 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 265225 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tarn_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: func setup +25.2 ps (SS) and hold +8.4 ps (FF), shift setup
+395.1 ps (SS) and hold +9.2 ps (FF); 167.27 mW on the workload at TT;
drop 0.99% on ``VDD`` and 1.61% on ``VSS``; cell area 12,799.5 um2 and wire
length 1,199,644 um, as recorded after the first cut. By the locked
testbench alone, which is what binds at a release, lines 99.74% (760 of
762) and branches 98.35% (298 of 303); with the clamp bench's five runs,
100% and 98.68% in ``make signoff``. Mutants 27 of 30 and 17 of 20 in
control logic (one more set aside by rule), survivors 6, 17, 24, 95, 103
and 107: those of release 1.2's draw, each proved unseen at the ports
(``make mutant-port-proofs``; mutant 24 by an equivalence proof of the lane;
``runs/mutants_survivors.rst``). Every run
passes on the synthesized and the final netlist from four start states.
``levels`` reads the lane's release run above, which says PASS.

``make top-final-picture`` on the release build after the release runs drew
the top's final layout again; scaled as ``runs/tarn_eq_final.png`` is, it
differs from that picture in no pixel (``compare -metric AE`` gives 0), so
the committed picture stands.

CI on commit 96a4bff, in a clean clone with an empty ``HOME`` beside ``make
signoff``: 24 of 24 steps passed in 14 min 30 s.

Checks changed for this cut
---------------------------

* The locked testbench's new files (above).
* Removed: the pending rows of both levels, ``tests/listed/``,
  ``scripts/bench_verdict.py``, ``scripts/reset_x_verdict.py``, ``make
  bench-verdict-selftest``, ``make function-standin`` and
  ``signoff/tarn_eq_standin.toml`` and ``signoff/tarn_lane_standin.toml``.
* ``make gate-check``, ``make leaf-gate-check`` and ``make reset-x`` want
  every run to pass; ``make reset-x-selftest`` again wants the broken copy to
  fail on ``m_axis_tvalid`` unknown alone, with no wrong sample.
