Top level, closure
==================

The first full pass left the top with two timing classes open: the
``dsp_clk`` insertion window and shift-mode hold. Both are now fixed on the
routed database by a scripted ECO (``mk/top_eco.mk``, ``flow/tarn_eq/eco_*.tcl``),
which ``make top-final`` runs after the flow's own final stage. All timing is
at the slow corner (SS) for setup and insertion and at the fast corner (FF)
for hold, on extracted parasitics. The layout below is the one built from the
RTL of commit ef65888 and the flow of commit c375327 unless a run says
otherwise.

Insertion window
----------------

On the first pass (flow 85cc815) the trunk report failed on both edges of
the window: the SRAM gate's region reached 536.7 ps nominal (563.5 ps with
5% OCV, limit 560) and ``u_lane1`` began at 494.6 ps (469.8 ps, limit 470).
Two causes were found in the routed tree.

* The SRAM gate's branch carries two ``BUFx4f`` pads, which the tree stage
  put in to bring its region up to the plan on placement estimates. The
  region's own tree came out about 10 ps later on extraction than those
  estimates said, so the pads overshot. The global-route bias of the leaf
  balance (24 ps for this region) hides the same error only on average, with
  a scatter of about 5 ps per sink and up to 13 ps on the spine.
* The lane gates of the east stack (lanes 1, 3, 5 and 7) receive the clock
  7 to 9 ps before those of the west stack, in both routed tops. The two
  halves of the trunk are placed as mirror images (split buffers 196.5 and
  199.8 um from the left edge, columns 106.5 and 290.5 um, gates 100.5 and
  294.9 um), but the router lays the west column's wires slower. The leaf
  balance pads the eight lanes as one group, so it cannot see the difference.

Both depend on the routed wires, so the fix works on the extraction of the
routed database rather than on a new budget in the trunk script, which sees
only estimates. The clock ECO reads every sink's arrival from the extracted
wires and first moves whole regions whose sinks come within 4 ps of the
window's nominal edges (494.7 and 533.3 ps), by the sizes of the cells of
their own branch below the split (the region's gate or tap and its pads),
then single leaves by the size of their driver or a pad at its input, and
each lane on its own by the size of its gate and a pad ahead of it. Each
option is timed in place before one is kept. A second pass starts from the
extraction of the first, since a changed trunk net is laid anew by the router
and the first pass cannot know its new wire.

Against the first pass's prediction, the extracted leaves of the next pass
came out 0.5 ps later on average, with a standard deviation of 1.7 ps over
668 leaves and 74 leaves more than 3 ps off, all under the ungated tap whose
branch nets were rerouted (at most 5.1 ps). The second pass then moved 9
leaves.

The first attempt of the ECO routed the changed trunk nets without the
timer loaded, so the global router took them for signal nets and laid them
down to M2: the whole tree came out 25 to 30 ps late (engine gate at 271.2 ps
against 245.2 ps). The routing stage now reads the constraints and the
flow's clock layers before it routes.

.. list-table::
   :header-rows: 1

   * - Trunk report, SS
     - First pass (85cc815)
     - New RTL, before the ECO
     - After the ECO (final)
   * - nominal insertion
     - 494.6 to 536.7 ps
     - 500.4 to 535.6 ps
     - 501.4 to 528.8 ps
   * - with 5% OCV (470 to 560 ps)
     - 469.8 to 563.5 ps, fails
     - 475.4 to 562.4 ps, fails
     - 476.3 to 555.2 ps, passes
   * - skew across dsp_clk (at most 100 ps)
     - 42.1 ps
     - 35.2 ps
     - 27.4 ps
   * - lane clock pins (at most 20 ps, plan 5 ps)
     - 9.6 ps
     - 10.3 ps
     - 8.4 ps
   * - spread inside each lane (at most 80 ps)
     - 3.9 to 4.0 ps
     - 3.9 to 4.0 ps
     - 3.9 to 4.0 ps

The lane pins still stand 8.4 ps apart, within the limit but over the plan's
5 ps: the ECO moves a lane only where its middle is more than 3 ps off the
plan's 514 ps, and the east lanes ended 4 to 6 ps late after routing.

Flat timing reports a lane register's early arrival some 22 ps below its late
one even with the derates removed (for example 472.4 against 494.6 ps at
``u_lane1``). The difference starts at the root multiplexer (``AO22x2``),
whose Liberty arcs depend on the state of its other inputs: the timer takes
the fastest arc for the early edge and the slowest for the late one (42.9
against 45.3 ps), and the edge rates carry the gap down the tree. The
stand-alone timer gives the same figures. The trunk report takes the late
arrival as the nominal insertion and applies the 5% OCV of the clock plan to
it, as the specification defines the window.

Shift-mode hold
---------------

The first pass's sign-off missed shift-mode hold at FF by 3.0 ps
(``scan_in[56]`` to the scan input of ``u_context.taps[365]``), and flat
timing by 17.0 ps at three chain ends into ``scan_out`` ports. In shift mode
``scan_clk`` enters both root multiplexers, and the ``mac_clk`` tree, far
shorter than the ``dsp_clk`` trunk, launches its chain ends about 150 ps
before the ``dsp_clk`` tree's registers (177.4 against 324.1 ps at FF). A
chain output's hold is checked against the mean clock arrival over the port
registers. With the lanes as Liberty views
that mean is taken over the top's own registers; flat, it takes in the
lanes' registers too and lies some 50 ps later at FF (324.1 ps against about
274 ps). The chain ends on the ``mac_clk`` tree (``u_desc_fifo.mem``,
``u_desc_fifo.u_sync_rd_gray``, ``u_axis_tx.report``) passed the first check
by 33 to 49 ps and missed the second.

The hold ECO repairs shift mode on the extracted wires with 10 ps in hand,
and times the chain outputs against a reference 55 ps later than the
hierarchical one, which covers flat timing's. The repair inserted 890 hold
buffers and resized 103 cells in the first pass, and nothing in the second.

.. list-table::
   :header-rows: 1

   * - Shift mode
     - First pass (85cc815)
     - New RTL, before the ECO
     - After the ECO (final)
   * - flat timing, hold at FF
     - -17.02 ps, 3 endpoints
     - -17.88 ps, 4 endpoints
     - +14.73 ps (inside a lane)
   * - flat timing, setup at SS
     - +368.9 ps
     - +313.5 ps
     - +313.6 ps
   * - flow's view, hold at FF, chain outputs 55 ps stricter
     -
     - -70.2 ps
     - +15.5 ps

The repair costs shift-mode setup nothing measurable (+313.5 to +313.6 ps at
SS, flat), since every added buffer sits on a path with some 300 ps to spare.

Func timing after the ECO, flat: setup +24.0 ps at SS (+24.1 ps before), hold
+7.1 ps at FF (+7.1 ps before).

VSS drop
--------

The first pass's sign-off read 1.94% of static drop on VSS against the top's
2% (13.6 of 14.0 mV), a margin of 0.06 points or 0.4 mV. The final layout
reads 1.95% (13.7 mV), worst at a hold buffer near the die's lower left
corner (2.3, 14.0 um). Both rails have bumps at a 50 um pitch, but VDD starts
25 um from the die's corner and VSS 50 um, so VSS gets 4 rows and 7 columns
of bumps (28, with 48 feed points) against VDD's 5 and 8 (40, with 75), and
the die's edges lie 50 um from the nearest VSS bump. What would move it: VSS
bumps nearer the edges (the parent's bump map), a closer M8 and M9 pitch than
8.64 um, or wider M9 straps, which at 0.4 ohm a square carry most of the
lateral drop. None was changed.

Sign-off
--------

``signoff run signoff/tarn_eq.toml -j 4 --record`` on the final layout (RTL of
commit ef65888, flow of commit c375327, constraints and configuration of the
same commit, 1 h 50 min)::

   PASS  size         2 of 2 items passed, 65 s
   PASS  slack        42 of 42 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 2212 s
   PASS  mutants      2 of 2 items passed, 5727 s
   PASS  drc          3 of 3 items passed, 6618 s
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 252729 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tarn_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An earlier start of the same run was stopped after two minutes, because its
size check failed on the pending row that the new size limit had made void
("nothing fails under the pending row tarn_eq:size:cells: remove the row").
The pending list was emptied and the run started again. The lane's sign-off
was run again on the new RTL and limits, on the unchanged lane layout:
SIGNOFF PASS, 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure, tarn_eq
     - First pass (85cc815, RTL bf37766)
     - Final (c375327, RTL ef65888)
   * - func setup, SS
     - +51.7 ps
     - +31.0 ps
   * - func hold, FF
     - +6.6 ps
     - +5.8 ps
   * - shift setup, SS
     -
     - +320.9 ps
   * - shift hold, FF
     - -3.0 ps, fails
     - +15.3 ps
   * - synthesized cells (at most 126,000)
     - 62,602
     - 62,722
   * - power, workload at TT
     - 168.04 mW
     - 169.29 mW
   * - static drop, VDD / VSS (at most 2%)
     - 1.26% / 1.94%
     - 1.27% / 1.95%
   * - coverage, lines / branches
     - passed
     - 100% / 98.6%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - DRC, 200 of 1000 windows
     - 0 violations
     - 0 violations

Func setup fell from +51.7 to +31.0 ps with the new synthesis and placement
of the changed RTL; flat timing shows the lanes' own paths (+31.5 ps) as the
worst at the chip level.

Reproduced from a clean checkout
--------------------------------

A clone of commit 29e092c with an empty build folder rebuilt both levels with
``make lane-views-final`` (5 min) and ``make top-final`` (30 min, ECO
included). The lane's final DEF, views and netlist, and the top's final DEF,
netlist and SPEF came out byte for byte equal to the ones signed off above,
and the top's GDS equal but for the dates in its library and structure
headers. The own checks of ``make signoff`` then ran in that clone and
passed: flat-timing, trunk-report, cell-figures, scan-shift-final, reset-x,
shift-exception-check, gate-check, handoff, handoff-check and (on commit
be7e82d) power-ratio at 14.88% (SS). The two sign-off runs were not repeated
in the clone, since their inputs were the same files; ``make signoff`` as one
call from an empty build folder was not run.

Wires for every repair
----------------------

In release 1.0 each pass of the ECO ran the clock step, the shift-mode hold
step and the routing of both, in that order. The hold step read the clock
step's database with the extraction of the pass before, so the nets that the
clock step had split carried no wires while hold was repaired. The log of the
release build shows it on the four lane-gate pads of lanes 1, 3, 5 and 7::

   [WARNING STA-1647] .../base/6_final.spef: net trunk_leaf_net20442 has no pin u_lane_gate1\.u_icg:CLK.
   [WARNING STA-3366] 4 nets have no parasitics. See report_parasitic_annotation -report_unannotated.

Counted by driver, eight were bare: the four pads' outputs had no wires, and
the four leaf nets that now end on a pad had only part of theirs. The clock
step's own func hold repair, which did not trigger in that build, would have
timed the same nets.

Each pass now routes and extracts the clock step's changes, repairs func
hold (taken out of the clock step), routes and extracts its changes, and then
repairs shift hold, which the last routing step joins. Every step that reads
timing first requires wires on each driver that has a load, and stops with
FLW-0934 otherwise. Drivers with no load (unused lane outputs and open carry
outputs, 110 of them) have nothing to extract and are counted in the log.
``make eco-parasitics-selftest`` gives the hold step the old pairing and
passes only if it stops on the missing wires::

   selftest eco_parasitics: pass: FLW-0934] parasitics shift hold: no extracted wires on eco_clock_pad22459/Y (eco_clock_pad_net22074), ...

The layout changes, since the shift hold repair now sees the pads' wires and
the router takes the two kinds of change in separate runs. The figures below
come from ``make top-final`` with the flow of commit decafc0 on a copy of the
release 1.0 build, then ``signoff run ... --only slack,electrical``,
``make flat-timing`` and ``make trunk-report`` on that layout. The release 1.1
run (run record Release 1.1) rebuilt the same layout from a clean checkout,
with the same MD5 sums of the final DEF and netlist, and its ``make signoff``
gave the same sign-off, flat-timing and trunk figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Wires for every repair
   * - bare drivers with loads at the first pass's hold step
     - 8
     - 0
   * - first pass, shift hold before repair, FF
     - -15.2 ps
     - -15.8 ps
   * - first pass, shift hold repair
     - 890 buffers, 103 resized
     - 922 buffers, 118 resized
   * - second pass, leaves moved by the clock step
     - 9
     - 9
   * - sign-off, func setup (SS) / hold (FF)
     - +31.0 / +5.8 ps
     - +31.0 / +5.7 ps
   * - flat timing, func setup / hold
     - +24.0 / +7.1 ps
     - +24.0 / +7.1 ps
   * - flat timing, shift setup / hold
     - +313.6 / +14.7 ps
     - +313.6 / +14.7 ps
   * - trunk, insertion with 5% OCV
     - 476.3 to 555.2 ps
     - 476.3 to 555.8 ps
   * - trunk, skew / lane clock pins
     - 27.4 / 8.4 ps
     - 27.9 / 8.9 ps
