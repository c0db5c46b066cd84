# Tarn-EQ

Tarn-EQ is the RLS polarization tracker and 2x2 butterfly equalizer of a
coherent burst-mode PON upstream receiver, for ASAP7 at 1,062.5 MHz. Eight
hardened lane partitions (`tarn_lane`) each equalize one DP-QPSK symbol per
cycle with 3-tap complex filters, slice it and form the error. The top level
(`tarn_eq`) holds the RLS update engine, the burst controller, the AXI4-Stream
ports on `mac_clk`, eleven 256x128 context SRAMs and the gated `dsp_clk`
trunk.

![Routed top level](runs/tarn_eq_final.png)

**Status: release 1.4, signed off: SIGNOFF PASS at `tarn_lane` and
`tarn_eq` in the release runs, both modes, SS, TT and FF.** Release 1.4
mends the resets of one domain alone: with `dsp_rst_n` alone the report
queue no longer sends a report that no burst built, a reset no longer counts
a flushed descriptor as dropped, and `s_axis_tready` changes only after
`mac_clk` edges. It also makes the clamped-denominator flag of release 1.3's
ECO 1 part of the RTL, and lays the top out again from that RTL. ECO 1's
scripts are kept in `eco/eco1/` and run at commit 6ae6e2c (release 1.3).

`runs/release_1_4_second_cut.rst` gives the release runs of the cut that
signed off: `make signoff` from a clean checkout with an empty build folder
on commit 96a4bff (exit 0), then `signoff run --release` at `tarn_lane` and
`tarn_eq` on the same commit and build; `make signoff` runs `make handoff`
and `make handoff-check`. It builds the layouts again from the sources of
the first cut (`runs/release_1_4.rst`), and every figure came out the same.

| Release 1.4 | Result | Source |
|---|---|---|
| Lane | SIGNOFF PASS, 28 checks: setup +44.3 ps (SS), hold +14.6 ps (FF), 11.25 mW, drop 0.17%, lines and branches 100%, mutants 30 of 30 and 15 of 20 | runs/release_1_4_second_cut.rst |
| Top | SIGNOFF PASS, 30 checks: func setup +25.2 ps (SS), hold +8.4 ps (FF); shift setup +395.1 ps, hold +9.2 ps; 167.27 mW; drop VDD 0.99%, VSS 1.61%; lines 99.74%, branches 98.35%; mutants 27 of 30 and 17 of 20 | runs/release_1_4_second_cut.rst |
| Resets of one domain alone | no report that no burst built in 144 placed falls (23 before the mend); `s_axis_tready` only at `mac_clk` edges and every beat counted as sent taken in 130 (26 lost before); no descriptor counted as dropped in 192 (3 before); queued reports flushed, seen at the ports | make reset-alone reset-flush reset-phantom and their self-tests |
| Clamped flag in the RTL | the five runs pass; 13 of 13 faults caught | make clamp-bench clamp-mutants |

Every target of the specification holds on the release build, in the runs of
`runs/release_1_4_second_cut.rst`:

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbols per cycle (workload run) | at least 8 | 8.000 | bench, RTL |
| Update loop | at most 128 cycles | 110 | bench, RTL |
| Updates inside the 2,048-word preamble | at least 16 | 16, 120 cycles spare | bench, RTL |
| Context load | at most 8 cycles | 5 | bench, RTL |
| Lane sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS in the release run: setup +44.3 ps (SS), hold +14.6 ps (FF) | runs/release_1_4_second_cut.rst |
| Top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS in the release run: func setup +25.2 ps (SS), hold +8.4 ps (FF); shift setup +395.1 ps, hold +9.2 ps | runs/release_1_4_second_cut.rst |
| Flat timing, both modes | setup and hold met | func: setup +14.82 ps, hold +10.06 ps; shift: setup +384.84 ps, hold +10.41 ps | make flat-timing |
| Synthesized cells, buffers and ties aside | lane at most 32,000, top at most 126,000 | lane 16,080, top 62,785 | sign-off size checks |
| Die area | lane at most 4,512 um2, top at most 98,310 um2 | lane 4,510.6 um2 (96.0 x 47.0 um), top 98,308.7 um2 (396.63 x 247.86 um, 1.600:1) | sign-off goals |
| Channels between lane rows | at most 12 um | 8.1 um | top floorplan |
| Lane utilization | 60% start | 63.4% placed, 63.2% routed (64.0% and 63.8% with the spares), as in release 1.3 | make cell-figures |
| Top utilization, own cells over free core | | 28.4% (29.0% with the spares, 84.3% with taps and decaps) | make cell-figures |
| SLVT share | at most 32% | 0% at both levels and in all | make cell-figures |
| Scan chain length | at most 500 flops | lane 345, top 368 | make scan-shift-final |
| Scan shift through every chain of the final netlists | every bit | 96 of 96 top chains, 6 of 6 lane chains | make scan-shift-final |
| Insertion delay with 5% OCV, lanes' registers from flat timing | 470 to 560 ps | 474.6 to 555.5 ps (499.6 to 529.0 ps nominal) | make trunk-report |
| Skew across dsp_clk | at most 100 ps | 29.4 ps | make trunk-report |
| Skew inside a partition | at most 80 ps | 4.6 ps in each lane | make trunk-report |
| Partition clock pins | within 20 ps (plan 5 ps) | 9.1 ps | make trunk-report |
| Idle power ratio, standard cells | at most 15% at SS, release 1.2's target 12% | SS 6.10% (7.05 of 115.51 mW); TT 4.86% (6.97 of 143.57 mW) | make power-ratio |
| Static IR drop | 2% top, 1% lane | lane 0.17%; top VDD 0.99%, VSS 1.61% | sign-off ir checks |
| Control outputs after reset | none unknown | none unknown: 671 `dsp_clk` and 246 `mac_clk` samples, 0 unknown, 0 wrong | make reset-x |
| Regional gate enables against the gate table | every cycle of every run | 12 of 12 runs | make gate-check |
| Leaf gates: registers against ungated ones, enables against their rule | every cycle of every run | 12 of 12 runs; each of 6 held enables fails its run | make leaf-gate-check |
| Testbench | all runs pass | 12 of 12 on the RTL and on both netlists from four start states; at the top the five clamp runs on the RTL too | sign-off bench and gatesim checks |
| Coverage, top | 90% lines and branches | lines 99.74%, branches 98.35% by the locked testbench, which binds at a release (100% and 98.68% with the clamp bench) | sign-off coverage check |
| Coverage, lane | 90% lines and branches | lines 100%, branches 100% | sign-off coverage check |
| Mutants, top | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 (one more set aside); the six survivors are those of release 1.2's draw, each proved unseen at the ports on the current RTL (mutant 24 by an equivalence proof of the lane) | sign-off mutants check; make mutant-port-proofs, make mutant-top-proofs |
| Mutants, the clamped flag's own faults | every fault caught | 13 of 13 | make clamp-mutants |
| Mutants, lane | 85% of 30, 70% of 20 control | 30 of 30, 15 of 20; no port of the top sees the 5 survivors (proved) | sign-off mutants check; make mutant-lane-proofs |
| DRC | no violation | 0 in 200 of 1000 windows at the top; 0 in 36 of 50 at the lane | sign-off drc checks |
| Hand-off views and their checks | every view, every check | views from the top's final database; model checks at 20 and 80 ps, LEF and SDC checks pass | make handoff handoff-check |

Cell counts: the lane has 16,080 cells at synthesis and 17,448 logic cells
routed; the top 62,785 of its own at synthesis and 82,672 routed; the
design holds 222,256 logic cells in all, near the planned 228,000, with
3,864 spares beside them (2,064 at the top, 225 in each lane). Taps per
filter stay at 3, the planned and largest accepted value.

The three exit criteria stand as follows.

| Exit criterion | State |
|---|---|
| Partition and top sign off in both modes | met: SIGNOFF PASS at `tarn_lane` and `tarn_eq` in the release runs, func and shift, SS/TT/FF |
| A trunk report shows insertion and spread at every regional gate and partition clock pin, within target | met: 474.6 to 555.5 ps with OCV against 470 to 560 ps, leaf gates' sinks included, pins within 9.1 ps, lanes 4.6 ps inside |
| The idle-power ratio is measured from the testbench's idle and sustained runs | met: 6.10% at SS, 4.86% at TT, against 15% and release 1.2's 12% |

Open and weak (the run record and the integration notes give each with its
figure): the reset bench that reads the receiver by name runs on the RTL
only; flat func setup is +14.82 ps against +26.84 ps in release 1.3, on a
multiplier of the engine's MAC 1, and the top's hold at FF +8.4 ps against
+14.1 ps; the lane clock pins lie within
9.1 ps, over the plan's 5 ps and inside the 20 ps limit; a hold buffer of
the final top lies 62.5 um from a spare cluster (placed cells within
22.0 um); the new clamp comparisons in the mutant proofs were seen to fail
by hand, with no self-test target; the hand-off constraints are stricter
than the sign-off ones on outputs, by the common clock path credit they
cannot carry; the timing models can differ from flat timing by about 1 ps
between their tables' index points, and their clock-to-output arcs may be
up to 30 ps wider; the platform has no SRAM layout, so the merged GDS holds
empty SRAM cells. The top's surviving mutants are proved unseen at the
ports, and those proofs read one fact from the SRAM model rather than
running it; the sign-off command counts neither them nor the gate checks.
The lanes' `upd_valid` output and the flags of lanes 1 to 7 reach no output
of the top (verification plan, Findings). Release 1.3 is described in
`runs/release_1_3.rst`.

Specified but not built: the 2-tap variant of the lane's filters. Everything
above is for 3 taps, the planned and largest accepted value.

## Sign-off

`make signoff` rebuilds both levels from their sources to GDS, runs the
`signoff` command on each, and then runs the project's own checks and the
hand-off views on the final layouts. Every step runs, and make fails at the
end if one did.

| Step | What it checks |
|---|---|
| `signoff-lane`, `signoff-top` | the sign-off command on `signoff/tarn_lane.toml` and `signoff/tarn_eq.toml`; the top's layout is the last pass of its ECO (`make top-final`) |
| `clamp-bench`, `reset-alone`, `reset-flush`, `reset-phantom` | the clamped bit's five runs, and `dsp_rst_n` alone at every phase of both clocks, on the RTL (the last two see only the ports) |
| `flat-timing` | the whole chip timed flat, both modes, SS and FF, with each lane's routed netlist and wires |
| `trunk-report` | insertion and skew of the dsp_clk trunk against the clock plan, with the lanes' register arrivals from flat timing |
| `cell-figures` | utilization, cell counts and SLVT share of each level and in all, and the spares by level and kind against their plan |
| `power-ratio` | idle against full-load standard-cell power from the bench's runs on the final netlists, judged at SS with TT beside it |
| `scan-shift-final` | a pattern shifted through every chain of the final netlists |
| `reset-x` | a four-state simulation in which no control output is unknown after reset or wrong while a reset holds it |
| `shift-exception-check` | that the shift mode's hold exceptions end only on D inputs of scan flops whose enable the mode holds |
| `gate-check` | every regional gate's enable against the specification's gate table, in all twelve runs of the bench |
| `leaf-gate-check` | every leaf gate's registers against ungated ones and its enable against its rule, in all twelve runs of the bench |
| `handoff`, `handoff-check` | the hand-off views (below) and their checks against the layout |

Each own check has a self-test target (`NAME-selftest`) that feeds it a bad
input and passes only if the check fails. Items not yet met would stand in
`signoff/pending` with their figures; it is empty. Each stage is redone when
the content of its inputs changes, not their dates
(`scripts/content_stamp.py`), so `make -n signoff` shows what a change would
redo.

## Hand-off views

`make handoff` writes the views of `tarn_eq` for the parent to
`build/handoff/` from the final databases of both levels, and
`make handoff-check` checks them. The integration notes describe each view,
its corners and how the parent reads it.

| View | Files |
|---|---|
| Layout, merged with the lanes' (the platform has no SRAM layout, so the SRAM cells are empty) | `tarn_eq.gds` |
| Abstract: outline, signal pins, VDD and VSS on M8 and M9, obstructions on M1 to M7 | `tarn_eq.lef` |
| Timing models of func and shift mode at SS, TT and FF, each written in its own session | func: `tarn_eq_slow.lib`, `tarn_eq_typical.lib`, `tarn_eq_fast.lib`; shift: `tarn_eq_shift_slow.lib`, `tarn_eq_shift_typical.lib`, `tarn_eq_shift_fast.lib` |
| Hierarchical netlist with the lane module | `tarn_eq.v` |
| Parasitics per corner, of the top and of the lane | `tarn_eq_SS.spef` ... `tarn_lane_FF.spef` |
| Constraints of both modes that stand alone | `tarn_eq.func.sdc`, `tarn_eq.shift.sdc` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact and cycle-exact reference model in Python |
| `tests/cases/` | bench stimulus and expected outputs, generated by the model |
| `tb/` | self-checking testbench of `tarn_eq` (locked) |
| `tests/` | the clamp and reset benches, and the own checks' inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock trunk and routing scripts for the flow, and the own checks' scripts |
| `mk/` | make includes by level and by check |
| `scripts/` | the CI script and the own checks' judges |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/eco1/` | ECO 1 of release 1.3 as it ran, at commit 6ae6e2c, outside the build and CI |
| `tools/` | the synthesis, layout and equivalence tools' scripts and notes |
| `runs/` | run records, the sign-off record and the layout pictures |

## Tools

The project needs the `signoff` command, which is the sign-off of this
design: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator, Yosys
with SBY and Z3, and Python 3 with NumPy. The synthesis, place-and-route, simulation and
equivalence tools and the steps they run are listed in `tools/README.rst`.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the model's cases,
the four-state reset simulation with its self-test, the testbench with
coverage and mutants at both levels, the clamp bench with its self-test and faults, the reset
benches with their self-test, the proofs that no port sees the mutants that
the bench leaves (with their self-tests), the lane through global placement
with its stage checks, its equivalence and floorplan checks, the early
sign-off of both levels, the top through placement with its exception and
spare checks, the self-tests of the content stamps, the regional and leaf
gate checks with their self-tests, and the scan shift and scan clock checks
of both placed levels.

| Command | What it does |
|---|---|
| `make model` | regenerate `tests/cases` from the model |
| `make bench` | testbench at both levels through the sign-off command |
| `make lane-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make lane-views-final`, `make top-final` | a level routed to GDS, the lane's views, and the top's ECO |
| `make handoff` | the hand-off views of `tarn_eq` |
| `make clamp-bench`, `make clamp-mutants` | the clamped bit's five runs on the RTL, and its thirteen faults |
| `make reset-alone` | `dsp_rst_n` alone at every phase of both clocks: no report that no burst built, `s_axis_tready` only at `mac_clk` edges, no descriptor counted as dropped |
| `make reset-flush`, `make reset-phantom` | `dsp_rst_n` alone seen at the ports only: queued reports flushed, and no report that no burst built |
| `make lane-floorplan-check`, `make top-floorplan-check` | each placed level held to its floorplan, scan and spare plan |
| `make power-breakdown` | the top's own power by kind, clock, module and register in both windows, after `make power-ratio` |
| `make mutant-port-proofs`, `make mutant-lane-proofs` | proofs that no port of the top sees the surviving mutants of each level's draw |
| `make mutant-top-proofs` | the earlier proofs of the top's survivors on their modules alone |
| `make eco-parasitics-selftest` | the ECO's hold step given a database with unextracted nets, which it must refuse |
| `make ci` | the CI checks |
| `make signoff` | both levels rebuilt to GDS and signed off, and the own checks |

Results go to `build/`, which may be a link to a cache folder.
