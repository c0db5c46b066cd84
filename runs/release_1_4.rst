Release 1.4
===========

This is the record of the first cut, which did not sign off. The second
cut, which signs off both levels with the locked testbench's new check, is
recorded in ``runs/release_1_4_second_cut.rst``.

Release 1.4 mends the resets of one domain alone and makes the clamped
flag of the report part of the RTL. The top is laid out again from that RTL,
so ECO 1 of release 1.3, which made the flag metal-only on that release's
spares, is no longer part of the build: its scripts stay in ``eco/eco1/`` and
run at commit 6ae6e2c. The lane's RTL and flow are as in release 1.3.

Release 1.4 was cut as release 1.3 was: ``make signoff`` from a clean
checkout with an empty build folder, then ``signoff run --release`` at
``tarn_lane`` and ``tarn_eq``, then ``make handoff`` and ``make
handoff-check`` (Release runs).

Resets of one domain alone
--------------------------

With ``dsp_rst_n`` alone, the two sides of each queue cleared their pointers
at different edges: the ``dsp_clk`` side at its third edge after the fall,
the ``mac_clk`` side at its third ``mac_clk`` edge. When the report queue's
cleared write pointer crossed first, the read side took its jump from Gray(k)
to zero as a write, and the transmitter sent a report that no burst built,
with the input drop count cleared into it. The same jump of a read pointer
made the descriptor queue look full on its write side, so a descriptor that
the reset flushed was counted as dropped at the input. And ``s_axis_tready``
was the asynchronously cleared output of the queue reset synchronizer on
``mac_clk``, so it fell between ``mac_clk`` edges, and a MAC that saw it late
counted beats as sent that the receiver never took.

Each queue's read side now shows the queue empty, and each write side never
full, from the edge at which its own reset stage falls, one edge before its
pointers are cleared (``rtl/tarn_async_fifo.sv``). The receiver's
``link_alive`` is the ``mac_rst_n`` synchronizer alone, so ``dsp_rst_n``
reaches ``s_axis_tready`` only through the registered ``ready``, which falls
just after the second ``mac_clk`` edge after the fall (``rtl/tarn_eq.sv``).
The specification (Resets), the interface description and the integration
notes state what the design does now, and the reset crossing entry of the
sign-off configuration says how either pin reaches the other clock.

``make reset-alone`` runs three tests on the RTL, and ``make
reset-alone-selftest`` shows each failing before the mends:

.. list-table::
   :header-rows: 1

   * - Run
     - Mended RTL
     - Before the mends
   * - ``phantom``: 144 falls of ``dsp_rst_n`` at 12 phases of each clock,
       each after 1 to 15 one-word bursts
     - 1,130 of 1,130 reports left before the falls; no report that no burst
       built
     - 23 reports that no burst built, one for each fall whose third
       ``dsp_clk`` edge came before the first ``mac_clk`` edge
   * - ``ready``: 130 falls over the last 470 ps before a ``mac_clk`` edge,
       beats offered without a gap, a MAC that samples ``s_axis_tready``
       500 ps late
     - ``s_axis_tready`` fell just after the second ``mac_clk`` edge in all
       130, never between edges; 2,231 beats counted as sent, 2,231 taken
     - ``s_axis_tready`` fell between edges in all 130; 26 beats counted as
       sent and never taken, at falls 30 to 470 ps before an edge
   * - ``drops``: 192 falls over the whole ``mac_clk`` period, one-beat
       descriptors
     - 3,269 descriptors written, none counted as dropped
     - with only the write side's mend taken back, 3 counted as dropped, the
       first at a fall 2,150 ps before an edge

The locked testbench checks the rule that this release replaces: at every
``mac_clk`` edge at which either reset pin is low, ``s_axis_tready`` must be
low. No design can meet that while ``s_axis_tready`` changes only after a
``mac_clk`` edge. Runs ``grants``, ``align``, ``gatereset``, ``resets`` and
``minreset`` fail on that check alone, at the first one or two edges after
each ``dsp_rst_n`` fall, on the RTL and on both netlists, and the locked
four-state reset run on one unknown and three wrong samples of
``s_axis_tready``. Both levels' benches run the locked testbench around the
whole top, so ``bench``, ``gatesim``, ``coverage`` and ``mutants`` stand in
the pending list at ``tarn_lane`` and ``tarn_eq`` (the last two cannot be
measured while a locked run fails). The project's own runs of these benches
(``make gate-check``, ``make leaf-gate-check``, ``make reset-x``) pass those
runs as listed misses only when every failure they print carries the listed
message (``tests/listed/``), and ``make function-standin`` measures both
levels' coverage and mutants with the seven locked runs that pass.

The clamped flag in the RTL
---------------------------

``eco/eco1/rtl.patch`` is applied to ``rtl/`` as it was, with its comments
reworded. The model always models the flag, and ``make model`` writes the
ECO's five runs (``bounds``, ``dropped``, ``full``, ``shift``, ``last``) into
``tests/cases`` beside the twelve locked runs, whose files stay byte for byte
as they were. The ECO's bench is the clamp bench (``tests/clamp/clamp_tb.sv``)
and an added bench of the top's sign-off configuration. ``make clamp-bench``
passes all five runs, ``make clamp-bench-selftest`` fails as it must on a
copy that never sets the flag and on an inverted expectation, and ``make
clamp-mutants`` catches 13 of 13 faults. The flag's four flops are ordinary
flops now, on the scan chains. The proofs that no port sees the top's
surviving mutants compare the flag too (``runs/mutants_survivors.rst``,
Release 1.4).

The new layout of the top
-------------------------

The top laid out from the new RTL with release 1.3's flow left one open on
M1 after detailed routing: a net with two pins on each of two OA332x1 cells
of the engine, in a knot of 26 signal pins per square micron (16 at equal
utilization elsewhere), beside a spare cluster whose 16 cells and tie nets
had taken the gaps. Each spare of the top now keeps one site free on either
side when it is legalized, with every other cell held
(``SPARE_PADDING``), and the layout routes with no violation.

The first sign-off run of that layout then failed ``port_buffers``:
``scan_clk``, ``smp_burst_start`` and ``smp_valid`` met logic with no buffer
between. The placement's setup repair had rebuilt the logic behind the two
sample-port controls and taken their buffers away, and the flow's buffer
pass skips ``scan_clk``, a clock of shift mode that meets both root
multiplexers. ``flow/tarn_eq/port_buffers.tcl`` now gives every input port
that meets anything but one buffer or inverter a buffer at the centre of its
loads after the repair, and holds the port's net from then on. A BUFx2 there
left 324 ps of slew at the root multiplexers, 112 um away each, against the
320 ps limit, so a port whose loads span more than 50 um takes BUFx12f, the
trunk's cell.

Release runs
------------

Cut from a fresh clone with ``build/`` a new, empty link to a cache folder,
``git status`` empty before each run, four threads for every layout tool.
A first ``make signoff`` on commit 631e6d6 showed that the lane's sign-off
fails too: the partition's bench is the locked testbench around the whole
top. Commit 89ac6d6 lists the lane's four function rows as pending and adds
its stand-in, and the cut was made again from an empty build.

``make signoff SIGNOFF_JOBS=11``, one call on commit 89ac6d6, from 15:50 to
16:56 UTC on 27 December 2026: 1 h 05 min of wall time, exit status 2,
largest resident set 15.3 GB (``/usr/bin/time -v``), beside a CI run for its
first 14 minutes and the lane's release run from 16:04. Every content stamp
began with "no stamp yet". The verdict lines and own checks as they printed:

.. code-block:: text

   SIGNOFF OPEN tarn_lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tarn_eq (not signed off): 24 passed; failed: levels; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  levels       fail tarn_lane: build/signoff/release_tarn_lane/report.json says FAIL
   OPEN  record       fail wire_length_um: 1.1996e+06, recorded as 1.2434e+06 (within 2.49e+04) [open: ...]
   function-standin   tarn_eq: coverage lines 100% (762 of 762), branches 98.35% (298 of 303);
                      mutants 26 of 30 and 16 of 20 (1 set aside)
                      tarn_lane: coverage 100% and 100%; mutants 30 of 30 and 15 of 20
   clamp-bench        bounds, dropped, full, shift, last: pass
   reset-alone        phantom, ready, drops: pass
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
   reset-x            listed miss, 1 unknown and 3 wrong samples, all listed
   shift-exception-check
                      pass 1436 endpoints of the queues' crossings are D inputs of
                           scan flops with the enable held at 1
   gate-check         12 of 12 runs: 7 BENCH PASS, 5 listed misses
   leaf-gate-check    12 of 12 runs: 7 BENCH PASS, 5 listed misses
   handoff-check      PASS SS, TT, FF, func and shift, at 20 ps and at 80 ps; PASS abstract;
                      PASS func SS, shift SS and shift FF;
                      FAIL func FF: 1 port paths only with the sign-off constraints,
                      first output min credited u_axis_tx.report[26]$_DFFE_PP_/QN m_axis_tdata[26]

Three steps failed, none of them on the design:

* ``levels`` at the top read the lane's release run, which had ended eight
  minutes earlier with SIGNOFF FAIL, since a release run takes no pending
  row. The lane's own run in ``make signoff`` is OPEN on its pending rows.
* ``record`` was OPEN on the wire length, as the pending list of that commit
  said. Commit 8da8252 records the new cell area and wire length from a run
  with ``--only placement,routing --record`` on the release build, and clears
  the row.
* ``handoff-check`` failed at func FF on one output. With the common clock
  path credit the sign-off's worst hold path of ``m_axis_tdata[26]`` started
  at ``u_axis_tx.report[26]``, without it at ``report[58]``, and the hand-off
  constraints, which cannot carry the credit, gave ``report[58]`` at the same
  slack as the sign-off without credit (65.045 against 65.047 ps). The check
  matched output paths by their start. Commit aefb762 judges an output's
  credited path against the sign-off's path without credit, and a self-test
  case shows it failing on a changed start; ``make handoff-check`` then
  passes (below).

Release run of ``tarn_lane``: ``signoff run signoff/tarn_lane.toml
--release -j 6 --out build/signoff/release_tarn_lane``, commit 89ac6d6, from
16:04 to 16:13 UTC, beside the top's layout and sign-off in ``make signoff``
and a CI run. A release run takes no pending row::

   FAIL  bench        10 of 15 items passed, 346 s
           fail run/test=grants: BENCH FAIL cycle 4901: s_axis_tready is 1 while a reset is asserted, ...
   ERROR mutants      0 of 1 items passed, 386 s
           error run: with no mutant on, run test=grants of tarn_eq_tb does not pass on the RTL as Yosys reads it: ...
   ERROR coverage     1 of 2 items passed, 401 s
   FAIL  gatesim      14 of 24 items passed, 530 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL tarn_lane (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every failure line names one of the five runs and the one check. Its other
figures equal release 1.3's: setup +44.3 ps (SS), hold +14.6 ps (FF),
11.25 mW, drop 0.17%, no DRC violation in its 36 windows of 50.

Release run of ``tarn_eq``: ``signoff run signoff/tarn_eq.toml --release
-j 10 --out build/signoff/release_tarn_eq``, commit 8da8252 (the recorded
cell area and wire length), from 16:53 to 17:31 UTC (37 min 43 s, largest
resident set 15.6 GB), beside ``make handoff`` and the stand-in::

   FAIL  bench        12 of 17 items passed, 50 s
   ERROR coverage     1 of 2 items passed, 62 s
   ERROR mutants      0 of 1 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        42 of 42 items passed, 520 s
   FAIL  gatesim      14 of 24 items passed, 528 s
   PASS  power        4 of 4 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  routing      6 of 6 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 2248 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 265225 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail tarn_lane: build/signoff/release_tarn_lane/report.json says FAIL
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL tarn_eq (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

Every bench and gatesim failure names one of the five runs and the one
check, and ``levels`` fails on the lane's release verdict. The other 25
checks pass, with the figures of the top's run in ``make signoff``: func
setup +25.2 ps (SS) and hold +8.4 ps (FF), shift setup +395.1 ps and hold
+9.2 ps, power on the workload 167.27 mW at TT, drop 0.99% on ``VDD`` and
1.61% on ``VSS``, no DRC violation in its windows.

``make reset-flush`` and its self-test in a clean clone of commit 35f71de on
the release build, after the release runs: pass, 10 rounds, 41 bursts, 23
reports flushed, and both tied-off copies fail. ``make reset-phantom`` and
its self-test at commit 4bac849 on the same build: pass, 1,130 of 1,130
reports before 144 falls and no report that no burst built; the RTL before
the read side's mend and the copy with a late ``mac_clk`` queue reset each
give 23.

The stand-in in ``make signoff`` left two mutants of the queue reset alive
at the top: ``both_rst_n`` stuck at 1 (control) and
``u_mac_queue_reset_sync.rst_n`` never reset, both of which only the five
locked reset runs reach. The flush and phantom testbenches see only the
ports, so the sign-off command builds them, and with them as added benches
of the stand-in (``make function-standin`` at commit 4bac849, in a
development build of the same RTL) the top's mutants come to 27 of 30 and
17 of 20 (one more set aside). The survivors are 6 (the head ONU register
without its reset, drawn as 5 before), 17, 24, 95, 103 and 107, each with
the effect of a survivor of release 1.2's draw that is proved unseen at the
ports (``runs/mutants_survivors.rst``); mutant 14 is caught. Coverage stays
at 100% of lines and 98.35% of branches.

``make handoff`` and ``make handoff-check`` in a clean clone of commit
aefb762 on the release build, from 16:58 to 17:11 UTC beside the top's
release run, exit 0 both: the views written from the top's final database;
the timing models within 2.0 ps of flat timing at SS, TT and FF in both
modes, at 20 and at 80 ps of input slew; the abstract as the DEF has it; the
constraints give the sign-off slacks in both modes at SS and FF.

The picture ``runs/tarn_eq_final.png`` is drawn from the top's final DEF of
the release build (``make top-final-picture``).

Figures before and after
------------------------

The sign-off command's figures on the top, release 1.3's delivered top (ECO
1) against release 1.4 (``make signoff`` runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, ECO 1
     - Release 1.4
   * - func setup, SS
     - +34.7 ps
     - +25.2 ps
   * - func hold, FF
     - +14.1 ps
     - +8.4 ps
   * - shift setup, SS
     - +407.7 ps
     - +395.1 ps
   * - shift hold, FF
     - +14.7 ps
     - +9.2 ps
   * - power on the workload, TT
     - 168.34 mW
     - 167.27 mW
   * - static drop, VDD and VSS
     - 1.00%, 1.62% (11.31 mV)
     - 0.99%, 1.61% (11.2 mV)
   * - cell area
     - 12,976.1 um2
     - 12,799.5 um2
   * - wire length
     - 1,223,754 um
     - 1,199,644 um
   * - synthesized cells
     - 62,935 (63,027 with ECO 1's RTL)
     - 62,785
   * - flat timing, func setup SS and hold FF
     - +26.84 ps, +13.73 ps
     - +14.82 ps, +10.06 ps
   * - lane clock pins, skew across dsp_clk
     - 10.3 ps, 31.3 ps
     - 9.1 ps, 29.4 ps
   * - idle ratio at SS, full load
     - 6.14%, 116.43 mW
     - 6.10%, 115.51 mW
   * - spares at the top
     - 135 clusters, 2,160 cells
     - 129 clusters, 2,064 cells

The timing margins are smaller than release 1.3's, and all positive. Flat
timing's worst func path at SS is a partial-product register into the
product register of a multiplier in the engine's MAC 1
(``u_rls.g_mac[1].u_mac.u_mult_0``), and the sign-off's worst hold at FF is
8.4 ps. The lane is as in release 1.3.

Checks changed for this release
-------------------------------

* Added: ``make reset-alone`` (three runs) and ``make reset-flush``, with
  their self-tests; ``make clamp-bench``, ``clamp-bench-selftest`` and
  ``clamp-mutants`` in place of ECO 1's targets; ``make function-standin``
  for both levels; ``make bench-verdict-selftest``.
* ``make gate-check``, ``make leaf-gate-check`` and ``make reset-x`` judge
  the locked benches' runs with the listed misses of ``tests/listed/``.
* ``make handoff-check`` judges an output's credited path against the
  sign-off's path without credit (commit aefb762), with a new self-test
  case.
* The mutant proofs compare the clamped flag (``runs/mutants_survivors.rst``,
  Release 1.4).
* ``make signoff`` and CI no longer run ECO 1's targets and configuration.
  ``make reset-flush`` joined both after the cut (commit 35f71de), and ran on
  the release build afterwards (below).
