Release 1.3
===========

Release 1.2 holds no spare cell, so a logic fix after its base layers are
fixed would need a new layout of its level. Release 1.3 puts spare cells into
both levels, lays both out again as the new base, and proves the spares with
a functional change, ECO 1 (the clamped-denominator flag in bit 11 of report
beat 0), made metal-only on the base's routed top. The delivered top of
release 1.3 is the base with ECO 1.

Release 1.3 has not been cut yet. This record gives the runs that built and
checked it in the working tree, each with the commit whose tree it ran on.
The release itself is to be cut as release 1.2 was, from a clean checkout.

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
found the faults of versions 1 and 2. Version 4 was not reviewed again.

Sign-off runs
-------------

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

The top's base of this flow had no sign-off run of its own in this stop.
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

Own checks on the delivered design of the current flow (the ECO's layout
and the patched RTL), as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass: func setup +26.84 ps (SS), hold +13.73 ps (FF); shift setup
       +399.2 ps, hold +15.10 ps
   * - ``make trunk-report``
     - pass: 472.8 to 555.4 ps with OCV, skew 31.3 ps, lane clock pins
       within 10.3 ps (plan 5 ps, limit 20)
   * - ``make cell-figures``
     - pass (figures above), 28 spares in use at the top
   * - ``make power-ratio``
     - pass: 6.14% at SS (7.15 of 116.43 mW), 4.91% at TT (7.11 of
       144.71 mW)
   * - ``make scan-shift-final``
     - 96 of 96 top chains and 6 of 6 lane chains
   * - ``make reset-x``, ``gate-check``, ``leaf-gate-check``
     - pass, on the patched RTL
   * - ``make shift-exception-check``
     - pass
   * - ``make handoff``, ``make handoff-check``
     - exit 0: the views of the ECO's database; model checks at 20 and 80 ps, LEF and SDC checks pass

Timing before and after
-----------------------

The sign-off command's slack on the top, before ECO 1 (the base, a partial
run) and after it, on the layouts of the flow of commit a7babfd, against
release 1.2; and after it on the current flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Base, a7babfd
     - ECO 1, a7babfd
     - ECO 1, current flow
   * - func setup, SS
     - +40.5 ps
     - +18.1 ps
     - +17.3 ps
     - +34.7 ps
   * - func hold, FF
     - +8.9 ps
     - +10.3 ps
     - +10.7 ps
     - +14.1 ps
   * - shift setup, SS
     - +409.7 ps
     - +410.0 ps
     - +409.8 ps
     - +407.7 ps
   * - shift hold, FF
     - +15.0 ps
     - +14.5 ps
     - +14.5 ps
     - +14.7 ps
   * - power on the workload, TT
     - 167.85 mW
     -
     - 167.63 mW
     - 168.34 mW
   * - static drop
     - VSS 1.62% (11.32 mV)
     -
     - 1.61% (11.29 mV)
     - 1.62% (11.31 mV)

The ECO changes the base's slack by under 1 ps; its own paths keep 70.1 ps of
setup and 39.4 ps of hold on the current flow (``make eco1-timing``). The
base of the a7babfd flow had lost 22 ps of func setup against release 1.2 on
the engine's multiplier and P-update paths; the current flow, with the spares
legalized after the setup repair, gives flat func setup of +26.84 ps against
+6.15 ps on the a7babfd layout and +31.5 ps in release 1.2.

Open and unchecked
------------------

* Release 1.3 is not cut: no ``make signoff`` from a clean checkout, and no
  release run at any of the three configurations.
* The top's base of the current flow had no sign-off run of its own, and
  ``runs/signoff.csv`` has no row for ``tarn_eq_eco1`` and release 1.2's
  rows for ``tarn_eq``, so a run of either configuration fails ``record``
  until it is run with ``--record``.
* Flat func setup of the delivered top is +26.84 ps, against +31.5 ps in
  release 1.2.
* The lane clock pins lie within 10.3 ps of each other, over the plan's
  5 ps (4.3 ps in release 1.2) and inside the 20 ps limit.
* Full-load standard-cell power at SS is 116.43 mW, 0.07 mW over release
  1.1's 116.36 mW, which release 1.2's target held; release 1.3 gives power
  beside release 1.2's and sets no target on it.
* Open from the design review: the ``DELTA`` range (the model takes it as
  unsigned, the RTL as signed; in release 1.2 too), the interface's wording
  of the scan case, and a run whose only clamp is the last commit.
* The ECO's version 4 was not reviewed again.
* The hold step with delay spares was exercised only on a trial layout with
  a margin of 60 ps (two delay spares taken, hold through them from 40.8 to
  53.4 ps); the ECO of record needed none at its 5 ps margin.
