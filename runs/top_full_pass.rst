Top level, first full pass
==========================

The top was taken from the RTL to GDS and through the whole sign-off command
in both modes, with the routed lane's views, and measured by the project's own
scripts. This record covers the runs that decided something, in order. All
timing is at the slow corner (SS) for setup and the fast corner (FF) for hold,
on extracted parasitics unless a stage is named.

First sign-off run
------------------

``signoff run signoff/tarn_eq.toml -j 4 --record`` on the top routed from the
flow of commit 89a3fe6 and the RTL of commit 22c9e03. The run was stopped
after 65 minutes, once DRC had started, to take up the layout of the RTL
change below, so drc, ir, gatesim, mutants, levels, goals, faults and record
gave no verdict in it. The lines that failed::

   FAIL  size         fail cells: 62453 cells (at most 60000), buffers and ties aside; 40000 planned
   FAIL  structure    fail unread_input: 8 unread inputs not listed: s_axis_tkeep[0] ...
   FAIL  crossings    fail unlisted/func: 3922 crossings with no [[crossing]] entry
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[87], scan_in[88]
   FAIL  slack        fail hold/shift/FF: -0.005318 ns, scan_in[92] to u_rls...product[45]/SI; 5 of 38770 endpoints miss
   FAIL  exceptions   fail paths: 2 of 29 exceptions match no path in any mode (the flow's scan_en bound)
   FAIL  sdc          fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns

Every func-mode setup and hold item passed at SS, TT and FF, and lock,
design, equiv, rtl, grid, placement, bench, lvs, coverage, parasitics,
corners, macros, routing, power, clocks and constrained passed. The
shift-mode setup miss of the earlier partial run (scan_en at -723 ps) and the
hold misses on the queues' Gray pointers were gone.

Causes and fixes, each in the commit named:

* size: the synthesized top has 62,453 logic cells against 1.5 times the
  plan's 40,000. About 16,000 of them are inverters behind the scan flops,
  whose only output is inverted, and 7,600 are the AO32 cells that recirculate
  enabled registers. Not fixed (see below).
* structure and crossings: the configuration now lists the crossings (Gray
  pointers as synchronizers, the resets, the queue words as qualified, the
  chain inputs as static in func mode) and allows the unread ``s_axis_tkeep``,
  which the interface description says is ignored (8ff81af).
* electrical: the chains are wired after the flow buffers its ports, so two
  chain inputs met a flop directly. Each chain input now gets a buffer of its
  own (85cc815).
* slack: shift-mode hold from the chain inputs, repaired with 5 ps in hand on
  placement estimates. The margin is now 15 ps (85cc815).
* exceptions and sdc: the flow's bound on ``scan_en`` is left out under the
  sign-off func mode, and the shift mode's ``scan_en`` budget has a
  ``[[timing.port]]`` entry (8ff81af).

Idle power and the RTL change
-----------------------------

``make power-ratio`` on that layout gave 17.55%: 25.27 mW between bursts
against 143.93 mW at full load, both at TT, SRAMs apart. The lanes fell to
0.70 mW between bursts, but 8,994 of the top's 16,825 clock pins kept
toggling, 3,465 of them in the broadcast's tap words, which copied an
unchanged stage every cycle on the ungated clock. Commit bf37766 moves the
3,456 tap-word registers onto the engine's gated clock. The bench (12 runs),
coverage and mutants pass on that RTL (sign-off command, those checks only).

Clock trunk
-----------

The trunk report fails when any sink's insertion with 5% OCV leaves 470 to
560 ps, that is when a nominal insertion leaves 494.7 to 533.3 ps. The first
routed top of the earlier record spread 49.3 ps (489.2 to 538.5). Three causes
were found in its report: the falling-edge registers come about 21 ps later
on their own edge than the rising ones on the same buffers; placement
estimates read the trees 40 to 64 ps late, by an amount that differs by region;
and one stock tree below a tap spreads by up to 35 ps once routed, in two
groups about 20 ps apart. The fixes, run after run:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nominal insertion (ps)
     - Spread (ps)
     - Trunk report
   * - first route (earlier record)
     - balance on placement estimates
     - 489.2 to 538.5
     - 49.3
     - 2 regions fail
   * - A
     - falling-edge branch, root trim before region pads, 12 ps skew bound
     - 475.1 to 525.0
     - 49.9
     - all regions early
   * - B
     - leaf pads after global routing, one pass, 12 ps a pad assumed
     - 497.2 to 569.0
     - 71.9
     - late, pads were 19 ps each
   * - C (89a3fe6)
     - three passes, each measuring the pad's delay
     - 491.9 to 530.5
     - 38.6
     - ungated region 2.7 ps early
   * - D
     - bias of the global routes by kind of sink
     - 493.9 to 531.6
     - 37.7
     - 0.8 ps early; one lane padded alone, pins within 19.1 ps
   * - E (RTL bf37766)
     - lanes left out of the leaf pads
     - 488.1 to 535.5
     - 47.4
     - four lanes early
   * - F, G (85cc815)
     - lanes padded as one group, bias by gated region, no region pads past the latest
     - 495.3 to 536.7
     - 41.4
     - SRAM region 3.4 ps late

The global routes read each sink within about 5 ps (one standard deviation)
of extraction, once a bias by region is taken off (29 ps for the ungated
rising-edge registers, 21 ps behind the engine gate, 23 to 25 ps behind the
SRAM gate, 13 to 15 ps for falling-edge registers and the lane pins); the
ungated registers on the spine come up to 13 ps later than their bias says.
With a pad of 18 ps and that scatter, the 38.6 ps window holds only when the
tree stage leaves every region under its target. In run G the SRAM region came
out of the tree stage at the top of its range and could not be padded down.
The report of the layout that was signed off, with every lane register's
arrival taken from flat timing (the runs above used the lane's Liberty inside
the lanes)::

   u_lane1                350.6  2069  494.6  497.0  498.5   3.9  523.4  469.8  FAIL
   u_sram_gate.u_icg      283.4  1403  509.6  524.2  536.7  27.1  563.5  484.1  FAIL
   pass  partition pins within 9.6 ps, limit 20 (over the planned 5 ps)
   pass  skew across dsp_clk 42.1 ps (nominal 494.6 to 536.7), limit 100
   FAIL  latest 563.5 ps at u_context.p[1005]$_DFFE_PP_/CLK, earliest 469.8 ps at u_lane1/product_ii[1][0][12]$_DFF_P_/CLK

Next: an ECO on the routed database that pads or unpads single leaves on
extracted timing, which takes the global routes' scatter out, and a region
bias for the SRAM gate at the tree stage.

Second sign-off run
-------------------

``signoff run signoff/tarn_eq.toml -j 4 --record`` on the top routed from the
flow of commit 85cc815 and the RTL of commit bf37766, with the configuration
and constraints of commit 8ff81af and the lane's routed views. Both modes at
SS, TT and FF with extracted parasitics.

::

   FAIL  size         fail cells: 62602 cells (at most 60000), buffers and ties aside; 40000 planned
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
          fail hold/shift/FF: -0.002998 ns (at least 0), scan_in[56] to u_context.taps[365]$_DFFE_PP_/SI; 1 of 38770 endpoints miss
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
          note: the deck ran on 200 of the die's 1000 windows; --seed draws others
          note: 251442 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed
          fail tarn_lane: build/signoff/tarn_lane/report.json says PASS, but changed since: rtl/tarn_broadcast.sv, rtl/tarn_eq.sv
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL tarn_eq (not signed off): 26 passed; failed: size, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 2 hours 3 minutes on 8 cores (-j 4) and at most 14 GB, two of
them in DRC. Every func-mode setup and hold item and every shift-mode setup
item passed. The levels check failed because the lane's sign-off record
predated the RTL change, whose files the lane's bench also reads; the lane's
sign-off was run again on the same lane layout (SIGNOFF PASS, figures as in
the lane's record), and ``--only levels`` then passed.
The shift-mode hold repair runs on placement estimates after the tree, and
left one chain input 3.0 ps short at FF. The exceptions check notes that the
three shift-mode false paths inside scan_clk need the project's proof:
``make shift-exception-check`` gives it. The top's rtl check rests on 20,000
random cycles for 1,404 of its 56,165 compare points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Routed setup and hold (flow report, SS and FF)
     - +44.3 ps, +7.0 ps
   * - Router violations, global-route overflow at the end
     - 0, 292 gcell edges over the adjusted capacity, all with free tracks
   * - Top cells, logic (routed, with taps, decaps and fill)
     - 78,481 (222,634)
   * - Flat timing, func SS setup and FF hold, shift FF hold
     - +31.5 ps, +7.8 ps, -17.0 ps at 3 chain outputs
   * - Idle-power ratio, standard cells at TT
     - 13.05% (18.71 of 143.38 mW)
   * - Static IR drop (limit 2%)
     - VDD 1.26%, VSS 1.94% (at 75 and 48 bump feed points)
   * - Power on the workload (sign-off power check, TT)
     - 168.04 mW, eight lanes at 11.28 mW each included

``make power-ratio`` failed twice on this layout before it passed: once in
the workload activity run, and once reading the per-pin activity files. The
failing simulation passed when run alone, and a clean rerun of the target
passed; the cause was not found.
