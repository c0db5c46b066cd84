Release 1.3
===========

Release 1.2 holds no spare cell, so a logic fix after its base layers are
fixed would need a new layout of its level. Release 1.3 puts spare cells into
both levels, lays both out again as the new base, and proves the spares with
a functional change, ECO 1 (the clamped-denominator flag in bit 11 of report
beat 0), made metal-only on the base's routed top. The delivered top of
release 1.3 is the base with ECO 1.

Release 1.3 was cut as release 1.2 was: ``make signoff`` from a clean
checkout with an empty build folder, then ``signoff run --release`` at
``tarn_lane``, ``tarn_eq`` and ``tarn_eq_eco1``, then ``make handoff`` and
``make handoff-check`` (Release runs). Every level gives SIGNOFF PASS in its
release run. Runs made before the cut, on the same layouts, are kept at the
end of this record.

Spare cells
-----------

The plan (specification, Spare cells) sites one cluster in every 25 um square
(20 um in the lane) that holds enough logic, on the logic cell nearest the
centre of that logic, and a cluster of its own for any cell still beyond
22 um of all. It runs once placement's repairs have added their buffers, and
the spares are then legalized with every other cell held. The kinds follow
each level's cell mix. Figures from ``make cell-figures`` on the layouts of
the flow of commit 9e51f3c (the top's final after ECO 1):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Of synthesized cells
     - Spare area
     - Utilization without and with
     - Farthest logic cell from a cluster, placed
     - Farthest from a free spare flop, placed
     - Largest move in legalization
   * - ``tarn_lane``
     - 15
     - 225
     - 1.40% of 16,080
     - 25.6 um2
     - 63.4%, 64.0%
     - 20.5 um
     - 19.7 um
     - 0.37 um
   * - ``tarn_eq``
     - 135
     - 2,160
     - 3.43% of 62,954
     - 299.2 um2
     - 26.6%, 27.3% of the free core
     - 21.7 um
     - 21.0 um
     - 1.01 um

The top's clusters by region: engine 34, broadcast 28, context 20, ports 19,
front 16, back 12, controller 6. On the final top the farthest cell is a hold
buffer added after placement, 52.9 um from a cluster, which the figures show
and do not judge. The spares leak 3.63 uW at SS at the top and 0.34 uW in
each lane (0.28 and 0.03 uW at TT), against the top's 116.43 mW of
full-load standard-cell power at SS.

Two placements came before this one. The first placed the spares after
global placement. Their flops' clock pins were left on no net (the pins are
of the clock type, which the query did not tie), a cluster whose square's
centre fell in a macro moved up to 18.2 um in legalization, and a repair
buffer added later lay 39.5 um from any cluster. The second placed them
after the resize step, on a logic cell, keeping 3 um of the reach; its
layouts (flow of commit a7babfd) carried the first sign-off runs below. In
CI's placement of that flow, the setup repair after detailed placement then
added a buffer 59.4 um from every cluster, and clusters in crowded spots
moved up to 23.4 um, so the spares now go in after that repair. The floorplan
checks of both levels and ``make cell-figures`` found these faults and hold
the placed layouts to the plan (``make lane-floorplan-check``, ``make
top-floorplan-check``: all checks pass, farthest cell 20.5 and 21.7 um).

ECO 1
-----

The patch (``eco/eco1/rtl.patch``) registers the NOR of the denominator's two
bound comparisons in every cycle, keeps the divide step's value one cycle
later as the clamp of the update in flight, and keeps the burst's flag in the
controller, set by a commit of a clamped update and cleared at burst start.
The flag takes bit 11 of the report FIFO's word, which release 1.2 writes as
zero but keeps, and which the transmitter already passes to beat 0.

``make eco1-layout`` runs the ECO as a scripted stage on the base's final
top. It synthesizes the patched RTL as the base was; simulates that netlist
and the routed base from equal register states on 2,048 patterns and keeps
only the logic whose nets have no equal in the base; maps that logic onto
the spare gate kinds; gives each cell and new register the nearest free
spare in the order of the logic; joins each new flop to the nearest leaf of
the registers that share its clock; and routes only the nets that gain or
lose a pin. ``make eco1-verify`` then simulates the routed ECO against the
patched netlist with each spare flop holding its register's state.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Source
   * - New registers
     - 4 (``u_rls.inside_q``, ``u_rls.divide_q``, ``u_rls.clamped``,
       ``u_ctrl.clamped``), on spare DFFHQNx1 flops
     - ``build/eco1/plan/match.log``
   * - Registers of the base with new data
     - 4 (``u_report_fifo.mem[0..3][11]``)
     - ``build/eco1/plan/match.log``
   * - Spare cells used
     - 28: 4 DFFHQNx1, 9 INVx1, 6 NOR2x1, 4 AO21x1, 3 NAND2x1, 2 OA21x2;
       no delay cell (no hold miss at the 5 ps margin)
     - ``build/eco1/plan/plan.rpt``
   * - Connections made
     - 85, on 28 new nets
     - ``build/eco1/plan/edits.tsv``
   * - Nets routed again by the plan
     - 65
     - ``6_eco_spares.log``
   * - Cells added, removed, moved or resized; nets rerouted
     - 0, 0, 0, 0; 72 (the router took up 7 nets beside the plan's 65);
       ports, pins, pin order, outline and base layers (every cell, fill
       included, where it was) unchanged
     - sign-off frozen check and goals
   * - Setup through the spares, SS, func and shift
     - +70.1 ps, +9,057.1 ps
     - ``make eco1-timing``
   * - Hold through the spares, FF, func and shift
     - +39.4 ps, +39.4 ps
     - ``make eco1-timing``
   * - Routed ECO against the patched netlist
     - 0 differences; its self-test (one connection moved) fails as it must
     - ``make eco1-verify eco1-verify-selftest``
   * - The ECO's bench on the routed netlists, four states from X
     - 5 of 5 runs pass; on the base's top ``bounds`` fails as it must
     - ``make eco1-gates eco1-gates-selftest``

Three versions of the ECO came before this one, and each was built, routed
and checked:

.. list-table::
   :header-rows: 1

   * - Version
     - What went wrong
     - Found by
     - Change
   * - 1
     - The plan took the NOR of the two bounds for the constant 0, since
       random accumulators lie inside the bounds about once in 2^20, and
       tied it low. Every burst with a commit reported the flag.
     - the gate-level workload run of ``make power-ratio`` (4 mismatches on
       beat 0) and the design review
     - a net that never switches is a constant only where a tie cell drives
       it; half of the patterns give each vector a random magnitude;
       ``make eco1-verify``
   * - 2
     - The clamp register, written through an AO22 from the bounds, missed
       setup by 134.2 ps at SS (the bounds settle 42 ps before the divisor
       register takes them).
     - ``make eco1-timing`` and the design review
     - the patch registers the bounds' NOR as it is; the spares are taken in
       the order of the logic (-67.4 ps before, +67.5 ps after)
   * - 3
     - The flag took the runt bit's place in the FIFO word and the
       transmitter formed the runt bit from the length. Synthesis of that
       patch dropped bit 11 of the words and of the held report, which the
       layout keeps, and the equivalence check left those five registers
       undecided.
     - sign-off equiv check (``ERROR``, 5 of 16,831 registers undecided)
     - the flag takes bit 11 of the word, which the base keeps; 28 spares
       against 44

The design review of ECO 1 (design review, ECO 1) was made on version 2 and
found the faults of versions 1 and 2. Version 4, the one released, was
reviewed again (design review, ECO 1, final version). That review found no
fault in the ECO's logic, and two in its verification. The sign-off command
runs an added bench only for coverage and mutants, so no netlist run had
shown bit 11 set, and the ECO's ``shift`` run judged the ports while the
chains drove them, so it failed on any netlist. The bench now leaves both
ports unjudged from a shift to the end of its domain's reset, and ``make
eco1-gates`` runs the ECO's five runs on the routed netlists of the delivered
design. The run ``last``, proposed by the first review, was added with a
fault that only it catches (``make eco1-mutants``: 13 of 13).

Release runs
------------

Cut from a fresh clone with ``build/`` a new, empty link to a cache folder,
``git status`` empty before each run, four threads for every layout tool.

``make signoff SIGNOFF_JOBS=11``, one call on commit 028dd35, from 00:40 to
04:04 UTC on 27 December 2026: 3 h 24 min of wall time, exit status 0,
largest resident set 18.1 GB (``/usr/bin/time -v``), beside a CI run in
another clone for its first 26 minutes and the lane's release run. Every
content stamp began with "no stamp yet". The final DEFs of the lane and of
the top's base have the MD5 sums of the layouts of the runs before the cut
(below), so the flow rebuilt them exactly. The verdict lines and own checks
as they printed:

.. code-block:: text

   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tarn_eq (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults
   OPEN  record       23 of 24 items passed    cell_area_um2: 12976, recorded as 12600 (within 252)
   eco1 timing: func SS: spares in use 28, worst setup through them 70.1, worst hold through them 121.9 ps
   eco1 timing: func FF: spares in use 28, worst setup through them 485.7, worst hold through them 39.4 ps
   eco match: 0 targets (0 new registers, 0 changed, 0 outputs)            (make eco1-verify)
   selftest eco1_verify: pass: eco match: 1 targets (0 new registers, 1 changed, ...)
   SIGNOFF OPEN tarn_eq_eco1 (not signed off): 30 passed; open: record; not applicable: antenna, rebuilt, faults
   flat-timing     func SS setup +26.84 ps, shift SS setup +399.24 ps,
                   func FF hold +13.73 ps, shift FF hold +15.10 ps
   trunk-report    pass partition pins within 10.3 ps, limit 20 (over the planned 5 ps)
                   pass skew across dsp_clk 31.3 ps (nominal 497.7 to 529.0), limit 100
                   pass latest 555.4 ps at u_ctrl.u_desc.head_start[30]$_DFFE_PP_/CLK,
                        earliest 472.8 ps at u_broadcast.tap_data[1794]$_DFF_P_/CLK
   cell-figures    tarn_lane 17448 logic cells, 63.2%; tarn_eq own 83630, 28.8%;
                   all 223214; SLVT 0; spares lane 225 (1.40%), top 2160 (3.43%),
                   28 in use; pass
   power-ratio     SS: 6.14% (7.15 of 116.43 mW, limit 15%, target 12%)
                   TT: 4.91% (7.11 of 144.71 mW)
   scan-shift-final  96 of 96 top chains and 6 of 6 lane chains pass
   reset-x         PASS, on the patched RTL
   shift-exception-check
                   pass 1436 endpoints of the queues' crossings are D inputs of
                        scan flops with the enable held at 1
   gate-check      12 of 12 runs BENCH PASS, on the patched RTL
   leaf-gate-check 12 of 12 runs BENCH PASS, on the patched RTL
   handoff-check   PASS SS, TT, FF, func and shift, at 20 ps and at 80 ps;
                   PASS abstract; PASS func and shift at SS and FF

The top's base and the ECO were OPEN on ``record`` alone, as the pending
list of that commit said: the spares moved the top's cell area 3% over
release 1.2's recorded figure, and ``tarn_eq_eco1`` had no row. The later
commits cf8bedf and b49f7bd write those rows from runs with
``--record`` on the release build (the sign-off command refuses
``--record`` in a release run), and a24a15b empties the pending list.

The lane's release run was made from commit 028dd35, the top's from
cf8bedf and the ECO's from b49f7bd, each in a clean clone whose build folder
was the release build. Between commit 028dd35 and b49f7bd, no RTL,
constraint, flow script or setting of the layout changed.
The later commits add the ECO's run ``last`` and its fault, the ECO bench's
masking of the ports through a shift, ``make eco1-gates``, the port proofs'
time-out, the recorded figures and the documents. ``make eco1-cases`` was run
in the release clone before the ECO's release run, so its added bench had the
run ``last``.

Release run of ``tarn_lane``: ``signoff run signoff/tarn_lane.toml
--release -j 8 --out build/signoff/release_tarn_lane`` on cores 0 to 3 and
8 to 11, commit 028dd35, from 01:21 to 01:47 UTC, beside the top's layout
and sign-off in ``make signoff`` and a CI run::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tarn_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal those of the lane's run in ``make signoff``: setup
+44.3 ps (SS), hold +14.6 ps (FF), 11.25 mW, drop 0.17%, mutants 30 of 30
and 15 of 20, no DRC violation.

Release run of ``tarn_eq``: ``signoff run signoff/tarn_eq.toml --release
-j 10 --out build/signoff/release_tarn_eq`` on cores 0 to 3 and 8 to 14,
commit cf8bedf, from 03:39 to 04:48 UTC (1 h 09 min), beside the own checks
of ``make signoff`` and the ECO's run with ``--record``::

   PASS  slack        42 of 42 items passed, 872 s
   PASS  lvs          7 of 7 items passed, 1633 s
   PASS  power        4 of 4 items passed, 1697 s
   PASS  ir           2 of 2 items passed, 2496 s
   PASS  mutants      2 of 2 items passed, 3064 s
   PASS  drc          3 of 3 items passed, 4129 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 268614 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tarn_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report marks the run as a release run with nothing left unrun. Its
figures equal those of the top's run in ``make signoff``: func setup +34.7 ps
(SS) and hold +14.0 ps (FF), shift setup +407.6 ps and hold +14.7 ps, power
on the workload 168.33 mW at TT, drop 1.00% on ``VDD`` and 1.62% on ``VSS``,
27 of 30 and 17 of 20 mutants caught, no DRC violation in its windows.

Release run of ``tarn_eq_eco1``: ``signoff run signoff/tarn_eq_eco1.toml
--release -j 14 --out build/signoff/release_tarn_eq_eco1``, commit b49f7bd,
from 04:51 to 06:06 UTC (1 h 15 min), beside ``make handoff`` and a CI run,
after ``make eco1-cases`` had written the run ``last`` into the release
build::

   PASS  bench        17 of 17 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 557 s
   PASS  slack        42 of 42 items passed, 776 s
   PASS  frozen       5 of 5 items passed, 867 s
   PASS  gatesim      24 of 24 items passed, 1084 s
   PASS  power        4 of 4 items passed, 1491 s
   PASS  lvs          7 of 7 items passed, 1840 s
   PASS  ir           2 of 2 items passed, 2383 s
   PASS  drc          3 of 3 items passed, 4471 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 268631 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tarn_eq_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its report marks the run as a release run with nothing left unrun: 0 cells
added, removed, moved or resized against the base's final DEF, 72 nets
rerouted, func setup +34.7 ps (SS) and hold +14.1 ps (FF), shift setup
+407.7 ps and hold +14.7 ps, 168.34 mW, drop 1.00% on ``VDD`` and 1.62% on
``VSS``, 27 of 30 and 17 of 20 mutants, coverage 100% of lines and 98.3% of
branches (98.7% in ``make signoff``'s run, before the ECO's bench changed),
no DRC violation in its windows.

``make eco1-gates eco1-gates-selftest`` on the release build (commit
19a91fe, after ``make signoff``): the ECO's five runs pass on the routed
netlists of the ECO's top and the final lane in four states from X, and
``bounds`` fails on the base's routed top as it must::

   eco1 gates bounds: BENCH PASS
   eco1 gates dropped: BENCH PASS
   eco1 gates full: BENCH PASS
   eco1 gates shift: BENCH PASS
   eco1 gates last: BENCH PASS
   BENCH FAIL cycle 1011: report 0 clamped bit expected 1, got 0 (beat 0 00000b01, got 00000301)
   eco1 gates selftest base: failed as expected

``make handoff`` and ``make handoff-check`` in a clean clone of commit
9a80906 on the release build, from 04:52 to 05:08 UTC beside the ECO's
release run, exit 0 both: the views written from the ECO's database; the
timing models within 2.0 ps of flat timing at SS, TT and FF in both modes,
at 20 and at 80 ps of input slew; the abstract as the DEF has it; the
constraints give the sign-off slacks in both modes at SS and FF.

The picture ``runs/tarn_eq_final.png`` is drawn from the ECO's final DEF of
the release build (``make top-final-picture`` with the ECO's results), and
``runs/tarn_eq_spares.png`` and ``runs/tarn_eq_eco1_spares.png`` from
layouts with the same MD5 sums.

Figures before and after
------------------------

The sign-off command's figures on the top, release 1.2 against release 1.3's
base and ECO (``make signoff`` runs; the release runs gave the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1.3 base
     - 1.3 ECO 1 (delivered)
   * - func setup, SS
     - +40.5 ps
     - +34.7 ps
     - +34.7 ps
   * - func hold, FF
     - +8.9 ps
     - +14.0 ps
     - +14.1 ps
   * - shift setup, SS
     - +409.7 ps
     - +407.7 ps
     - +407.7 ps
   * - shift hold, FF
     - +15.0 ps
     - +14.7 ps
     - +14.7 ps
   * - power on the workload, TT
     - 167.85 mW
     - 168.33 mW
     - 168.34 mW
   * - static drop, VDD and VSS
     - 0.99%, 1.62% (11.32 mV)
     - 1.00%, 1.62% (11.31 mV)
     - 1.00%, 1.62% (11.31 mV)
   * - cell area
     - 12,599.8 um2
     - 12,976.1 um2
     - 12,976.1 um2
   * - wire length
     - 1,243,370 um
     - 1,222,884 um
     - 1,223,754 um
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The lane: setup +44.3 ps (release 1.2: +39.1), hold +14.6 ps (+14.5),
11.25 mW (11.27), drop 0.17% (0.17%). Flat timing of the delivered design
gives func setup +26.84 ps against +31.5 ps in release 1.2, and the lane
clock pins lie within 10.3 ps against 4.3 ps. Full-load standard-cell power
at SS is 116.43 mW against 116.07 mW, and the idle ratio 6.14% against
6.19%. The spares leak 3.63 uW at the top and 0.34 uW in each lane at SS.

Checks changed for this release
-------------------------------

* ``signoff/tarn_eq_eco1.toml`` is new: the top after ECO 1 with the
  ``[frozen]`` table and its goals, and the ECO's bench as an added bench.
* ``make eco1-gates`` and its self-test are new, in ``make signoff`` from
  commit 19a91fe on (the cut's ``make signoff`` predates them, and they were
  run on the release build afterwards, above); the
  ECO's bench leaves the ports unjudged from a shift to the end of the reset
  after it; the run ``last`` and the fault ``flag_set_two_cycles_late`` are
  new.
* ``make handoff`` writes the views from the ECO's database by default
  (commit 9a80906); before, only ``make signoff``'s own settings chose it.
* ``make top-floorplan-check`` is a CI step, with the spare rules of both
  levels; ``make cell-figures`` reports the spares.
* The proofs of the top gate's port mutants have 1,200 s each, against 600,
  and start first: in CI beside the other proofs the pair proof took 592 s
  in one run and was stopped at 600 s in another (a CI run on commit
  bce7787). With the new limit it took 854 s, 794 s and 1,043 s in the three CI runs
  below, all on a loaded machine, so the limit leaves little room when CI
  shares the machine with a sign-off run.

CI
--

``.ci/run`` on a clean clone of commit 9a80906 with an empty ``HOME``: 23 of
23 steps passed in 33 min 53 s, beside the ECO's release run at 14 jobs
(the top gate's pair proof took 1,043 s of its 1,200). On commit 19a91fe: 23 of
23 steps passed in 23 min 26 s, beside the ECO's sign-off in ``make
signoff``. On commit 028dd35, the commit of ``make signoff``: 23 of 23 in
25 min 58 s, beside the lane's layout and sign-off. All three ran with every core
taken, so they took longer than the 17 min 55 s of a run on an idle machine
before the cut (commit 9f47d6f).

Runs before the cut
-------------------

These runs were made in the working tree before the cut, on layouts whose
final DEFs have the MD5 sums of the release build's (lane and top base), or
on the earlier flow of commit a7babfd.

On the layouts of the flow of commit 9e51f3c (the current flow), with ECO 1
of commit dd9abb5:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/tarn_lane.toml -j 3``
     - SIGNOFF PASS, 28 checks: setup +44.3 ps (SS), hold +14.6 ps (FF),
       11.25 mW, drop 0.17%, DRC 0 (22,897 markers in the stock classes),
       mutants 30 of 30 and 15 of 20, record 23 of 23
   * - ``signoff run signoff/tarn_eq_eco1.toml -j 8``
     - SIGNOFF FAIL on ``levels`` and ``record``; the other 29 checks pass:
       frozen (above), goals (9 of 9, nets rerouted 72 of at most 400),
       equivalence with the patched RTL's synthesis, rtl, bench (17 of 17)
       and gate-level runs (24 of 24), coverage 100% lines and 98.7%
       branches, mutants 27 of 30 and 17 of 20 (release 1.2's six
       survivors, none in ECO 1's logic), slack in both modes at SS, TT and
       FF (func setup +34.7 ps at SS, hold +14.1 ps at FF; shift +407.7 and
       +14.7 ps), clocks, DRC with no violation in 200 windows (268,631
       markers in the 16 stock classes), LVS. ``levels`` failed because the
       lane's run on its new GDS was still going when this run started; run
       alone afterwards (``--only levels``) it passes. ``record`` has no row
       for the configuration yet (signoff/pending). For the same reason as
       ``levels``, this run's power and drop counted the lanes at their
       Liberty's figures only ("the power of tarn_lane is only what Liberty
       and power.macro_mw state"), 78.35 mW and 0.73%. ``--only power,ir``
       run again once the lane's run was there counts each lane with the
       11.25 mW of its own run: 168.34 mW, drop 1.62% (11.31 mV), both
       checks passing

The top's base of this flow had no sign-off run of its own before the cut.
``make eco1-timing`` shows its whole design beside the ECO's paths: func
setup +23.3 ps at SS and hold +13.5 ps at FF by the flow's timer on the
ECO's layout, whose base layers are the base's.

On the layouts of the flow of commit a7babfd (spares after the resize step),
with ECO 1 of commit dd9abb5:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/tarn_lane.toml -j 7``
     - SIGNOFF PASS, 28 checks: setup +36.0 ps (SS), hold +15.1 ps (FF),
       11.26 mW, drop 0.15%, DRC 0, record 23 of 23
   * - ``signoff run signoff/tarn_eq.toml --only slack,electrical,clocks,placement,routing,antenna -j 8`` (base)
     - SIGNOFF PARTIAL, every check run passed: placement, electrical,
       slack (func setup +18.1 ps at SS, hold +10.3 ps at FF; shift +410.0
       and +14.5 ps), clocks, constrained, sdc, routing, crossings; antenna
       N/A
   * - ``signoff run signoff/tarn_eq_eco1.toml -j 8``
     - SIGNOFF FAIL on ``record`` alone, which has no row for the new
       configuration yet ("run once with --record, and commit it"); the
       other 30 checks pass: frozen (0 cells added, removed, moved or
       resized; 110 nets rerouted, of at most 400), equivalence with the
       patched RTL's synthesis, rtl, bench (17 of 17) and gate-level runs
       (24 of 24), coverage 100% lines and 98.7% branches, mutants 27 of 30
       and 17 of 20 (release 1.2's six survivors, none in ECO 1's logic),
       slack in both modes at SS, TT and FF (func setup +17.3 ps at SS, hold
       +10.7 ps at FF), clocks, power 167.63 mW, drop 1.61% (11.29 mV), DRC
       with no violation in 200 windows, LVS, levels

Open and unchecked
------------------

* The lane clock pins lie within 10.3 ps of each other, over the clock
  plan's 5 ps (4.3 ps in release 1.2) and inside the 20 ps limit. The lanes'
  new layouts with spares moved their clock pins' insertion, and the top's
  trunk was not balanced again for them.
* Flat func setup of the delivered top is +26.84 ps, against +31.5 ps in
  release 1.2; the top's sign-off gives +34.7 ps against +40.5 ps.
* Full-load standard-cell power at SS is 116.43 mW, 0.07 mW over release
  1.1's 116.36 mW, which release 1.2's target held; release 1.3 gives power
  beside release 1.2's and sets no target on it.
* The sign-off command runs the ECO's bench only for coverage and mutants
  (its help says so of an added bench), so the ECO's runs on netlists stand
  in ``make eco1-gates``, an own check outside the command. They run in four
  states from X without delays.
* The hold step of the ECO with delay spares was exercised only on a trial
  layout with a margin of 60 ps (two delay spares taken, hold through them
  from 40.8 to 53.4 ps); the released ECO needed none at its 5 ps margin.
* ``make signoff`` of the cut ran on commit 028dd35; the release runs of the
  top and the ECO ran on later commits (above), whose changes to the ECO's
  tests, bench and records were not in ``make signoff``'s own run of the ECO.
  The ECO's release run holds them.
* The ECO's review ran two runs of its own (``rv_resets``, ``rv_fullb2b``)
  that are not in the repository.
* Unchanged from release 1.2: the README's open items.
