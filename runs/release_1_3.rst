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
22 um of all. It runs once placement's resize step has added its buffers.
The kinds follow each level's cell mix. Figures from ``make cell-figures``
on the layouts of commit a7babfd (top after ECO 1):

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
     - 63.3%, 63.9%
     - 19.8 um
     - 19.9 um
     - 0.54 um
   * - ``tarn_eq``
     - 150
     - 2,400
     - 3.81% of 62,954
     - 332.4 um2
     - 26.6%, 27.4% of the free core
     - 24.7 um
     - 25.1 um
     - 23.4 um

The top's clusters by region: engine 37, broadcast 32, ports 22, context 21,
front 20, back 12, controller 6. On the final top the farthest cell is a
repair buffer added after placement, 52.0 um from a cluster, which the
figures show and do not judge. The spares leak 4.04 uW at SS at the top and
0.34 uW in each lane (0.31 and 0.03 uW at TT), against the top's 115.87 mW of
full-load standard-cell power at SS.

Three layouts came before this one. The first placed the spares after global
placement. Their flops' clock pins were left on no net (the pins are of the
clock type, which the query did not tie), a cluster whose square's centre
fell in a macro moved up to 18.2 um in legalization, and a repair buffer
added later lay 39.5 um from any cluster. The spares now go in after the
resize step, stand on a logic cell, and keep 3 um of the reach for
legalization and later repairs. The floorplan checks of both levels and
``make cell-figures`` found those faults and hold the placed layouts to the
plan (``make lane-floorplan-check``, ``make top-floorplan-check``, all checks
pass).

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
       no delay cell (no hold miss)
     - ``build/eco1/plan/plan.rpt``
   * - Connections made
     - 85, on 28 new nets
     - ``build/eco1/plan/edits.tsv``
   * - Nets routed again by the plan
     - 65
     - ``6_eco_spares.log``
   * - Cells added, removed, moved or resized; nets rerouted
     - 0, 0, 0, 0; 110 (the router took up 45 nets beside the plan's 65);
       ports, pins, pin order, outline and base layers (every cell, fill
       included, where it was) unchanged
     - sign-off frozen check and goals
   * - Setup through the spares, SS, func and shift
     - +75.8 ps, +9,062.8 ps
     - ``make eco1-timing``
   * - Hold through the spares, FF, func and shift
     - +51.1 ps, +51.1 ps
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

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Verdict
   * - ``signoff run signoff/tarn_lane.toml -j 7``
     - layout of a7babfd
     - SIGNOFF PASS, 28 checks: setup +36.0 ps (SS), hold +15.1 ps (FF),
       11.26 mW, drop 0.15%, DRC 0, record 23 of 23
   * - ``signoff run signoff/tarn_eq.toml --only slack,electrical,clocks,placement,routing,antenna -j 8`` (base)
     - layout of a7babfd
     - SIGNOFF PARTIAL, every check run passed: placement, electrical,
       slack (func setup +18.1 ps at SS, hold +10.3 ps at FF; shift +410.0
       and +14.5 ps), clocks, constrained, sdc, routing, crossings; antenna
       N/A
   * - ``signoff run signoff/tarn_eq_eco1.toml -j 8``
     - ECO of dd9abb5 on that base
     - SIGNOFF FAIL on ``record`` alone, which has no row for the new
       configuration yet ("run once with --record, and commit it"); the
       other 30 checks pass: frozen, goals (9 of 9, nets rerouted 110 of at
       most 400), equivalence with the patched RTL's synthesis, rtl, bench
       (17 of 17) and gate-level runs (24 of 24), coverage 100% lines and
       98.7% branches, mutants 27 of 30 and 17 of 20 (release 1.2's six
       survivors, none in ECO 1's logic), slack in both modes at SS, TT and
       FF (func setup +17.3 ps at SS, hold +10.7 ps at FF; shift +409.8 and
       +14.5 ps), clocks, power 167.63 mW, drop 1.61% (11.29 mV), DRC with
       no violation in 200 windows (267,470 markers in the 16 stock
       classes), LVS, levels

Own checks on the delivered design (the ECO's layout and the patched RTL),
as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass: func setup +6.15 ps (SS), hold +11.51 ps (FF); shift setup
       +401.1 ps, hold +15.04 ps
   * - ``make trunk-report``
     - pass: 474.2 to 555.7 ps with OCV, skew 30.0 ps, lane clock pins
       within 6.2 ps (plan 5 ps, limit 20)
   * - ``make cell-figures``
     - pass (figures above), 28 spares in use at the top
   * - ``make power-ratio``
     - pass: 6.22% at SS (7.21 of 115.87 mW), 5.01% at TT
   * - ``make scan-shift-final``
     - 96 of 96 top chains and 6 of 6 lane chains
   * - ``make reset-x``, ``gate-check``, ``leaf-gate-check``
     - pass, on the patched RTL
   * - ``make shift-exception-check``
     - pass
   * - ``make handoff``, ``make handoff-check``
     - exit 0: the views of the ECO's database, model checks at 20 and
       80 ps, LEF and SDC checks pass

Timing before and after
-----------------------

The sign-off command's slack on the top, before ECO 1 (the base) and after
it, against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Base of 1.3
     - After ECO 1
   * - func setup, SS
     - +40.5 ps
     - +18.1 ps
     - +17.3 ps
   * - func hold, FF
     - +8.9 ps
     - +10.3 ps
     - +10.7 ps
   * - shift setup, SS
     - +409.7 ps
     - +410.0 ps
     - +409.8 ps
   * - shift hold, FF
     - +15.0 ps
     - +14.5 ps
     - +14.5 ps
   * - power on the workload, TT
     - 167.85 mW
     -
     - 167.63 mW
   * - static drop
     - VSS 1.62% (11.32 mV)
     -
     - 1.61% (11.29 mV)

The ECO's own paths keep 75.8 ps of setup and 51.1 ps of hold
(``make eco1-timing``). The base lost 22 ps of func setup against release 1.2
with the spares in its placement, on the engine's multiplier and P-update
paths; the cause was not traced further.

Open and unchecked
------------------

* Release 1.3 is not cut: no ``make signoff`` from a clean checkout, and no
  release run at any of the three configurations.
* Flat timing of the delivered top leaves 6.15 ps of func setup at SS
  (``u_rls.p_reg[2][3]``), against 31.5 ps in release 1.2. The new placement
  with the spares costs the engine's paths that margin; its cause was not
  traced further.
* The lane clock pins lie within 6.2 ps of each other, over the plan's 5 ps
  (4.3 ps in release 1.2) and inside the 20 ps limit.
* Open from the design review: the ``DELTA`` range (the model takes it as
  unsigned, the RTL as signed; in release 1.2 too), the interface's wording
  of the scan case, and a run whose only clamp is the last commit.
* The ECO's version 4 was not reviewed again.
* The hold step with delay spares was exercised only on a trial layout with
  a margin of 60 ps (two delay spares taken, hold through them from 40.8 to
  53.4 ps); the ECO of record needed none at its 5 ps margin.
