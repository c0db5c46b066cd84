# Tarn-EQ

Tarn-EQ is the RLS polarization tracker and 2x2 butterfly equalizer of a
coherent burst-mode PON upstream receiver, for ASAP7 at 1,062.5 MHz. Eight
hardened lane partitions (`tarn_lane`) each equalize one DP-QPSK symbol per
cycle with 3-tap complex filters, slice it and form the error. The top level
(`tarn_eq`) holds the RLS update engine, the burst controller, the AXI4-Stream
ports on `mac_clk`, eleven 256x128 context SRAMs and the gated `dsp_clk`
trunk.

![Routed top level](runs/tarn_eq_final.png)

**Release 1.3, in progress: spare cells at both levels and ECO 1 on them.**
The repository now builds release 1.3. Both levels carry spare cells in
clusters over their logic (2,160 at the top, 225 in each lane), and ECO 1,
which reports a clamped RLS denominator in bit 11 of report beat 0, is made
as a metal-only change on the base's routed top (`make eco1-layout`, 28
spares, every base cell and fill where it was). The delivered top is the
ECO's layout. Release 1.3 has not been cut yet; the runs that built and
checked it in this repository's build so far are in `runs/release_1_3.rst`,
and the figures in this README below this section are still release 1.2's.
`runs/tarn_eq_eco1_spares.png` shows the top's spares, free in yellow and
in use in red.

| Release 1.3 so far, current flow | Result | Source |
|---|---|---|
| Lane with spares, sign-off | SIGNOFF PASS, 28 checks: setup +44.3 ps (SS), hold +14.6 ps (FF), 11.25 mW | runs/release_1_3.rst |
| Top after ECO 1 (`signoff/tarn_eq_eco1.toml`), sign-off | 29 checks pass, frozen (0 cells added, moved or removed; 72 nets rerouted) and equivalence included: func setup +34.7 ps (SS), hold +14.1 ps (FF); `levels` passes on its own after the lane's run; `record` has no row yet (signoff/pending) | runs/release_1_3.rst |
| Top's base with spares, sign-off | not run on the current flow; a partial run on the previous flow's base passed every check it ran | runs/release_1_3.rst |
| Spares | lane 225 (1.40% of its synthesized cells), top 2,160 (3.43%); every placed logic cell within 20.5 um (lane) and 21.7 um (top) of a cluster | make cell-figures |
| ECO 1 | 4 new registers and the data of 4 report FIFO bits, on 28 spares with 85 connections; setup +70.1 ps (SS) and hold +39.4 ps (FF) through the spares; the routed ECO equal to the patched netlist | make eco1-layout eco1-timing eco1-verify |
| Own checks on the delivered design | flat timing func setup +26.84 ps, hold +13.73 ps; trunk 472.8 to 555.4 ps, skew 31.3 ps, lane pins within 10.3 ps; power ratio 6.14% at SS; scan shift, reset-x, gate and leaf-gate checks, hand-off views and checks pass | runs/release_1_3.rst |

**Status: release 1.2, signed off at both levels.** The release run
(`runs/release_1_2.rst`) was made on commit 447387c: `make signoff` as one
call from a clean checkout with an empty build folder, then
`signoff run --release` at `tarn_lane` and at `tarn_eq`, then `make handoff`
and `make handoff-check`. The lane and the top each give SIGNOFF PASS in both
modes (func and shift) at SS, TT and FF, in `make signoff` and in the release
run, and every own check of `make signoff` passes. Release 1.2 moves the
windows, the SRAM write-data registers and the report FIFO's words of the
top behind three leaf clock gates, holds the sample port register between
bursts, and starts the `dsp_clk` trunk with a trim stage beside the root
multiplexer. The idle-power ratio at SS falls from 14.88% to 6.19%. A first
cut of the release (commit 63ce4f7) missed its target for the static drop on
VSS by 0.002 points, so the top's M8 and M9 supply straps were widened from
1.6 to 2.0 um and the release was cut again, with a new layout of the top.
The lane is unchanged since release 1.0. The figures below come from the
second cut's release run unless the source says otherwise.

Release 1.2's own targets, against release 1.1:

| Figure | Release 1.1 | Target | Release 1.2 | Source |
|---|---|---|---|---|
| Idle / full-load standard-cell power at SS | 14.88% | at most 12.0% | 6.19% | make power-ratio |
| The same at TT | 13.77% | shown beside | 4.97% | make power-ratio |
| Full-load standard-cell power at SS | 116.36 mW | no higher | 116.07 mW | make power-ratio |
| Top power on the workload, TT | 169.29 mW | no higher | 167.85 mW | sign-off power check |
| Top static drop, VDD and VSS | 1.27%, 1.95% | no higher | VDD 0.99% (6.95 mV), VSS 1.62% (11.32 mV) | sign-off ir check |

Every target of the release is met. The first cut's drop on VSS was 1.95%
(13.68 mV), 0.01 mV over release 1.1's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbols per cycle (workload run) | at least 8 | 8.000 | bench, RTL |
| Update loop | at most 128 cycles | 110 | bench, RTL |
| Updates inside the 2,048-word preamble | at least 16 | 16, 120 cycles spare | bench, RTL |
| Context load | at most 8 cycles | 5 | bench, RTL |
| Lane sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks, in `make signoff` and in the release run: setup +39.1 ps (SS), hold +14.5 ps (FF) | runs/release_1_2.rst |
| Top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 30 checks, in `make signoff` and in the release run: func setup +40.5 ps (SS), hold +8.9 ps (FF); shift setup +409.7 ps, hold +15.0 ps | runs/release_1_2.rst |
| Flat timing, both modes | setup and hold met | func: setup +31.5 ps, hold +10.3 ps; shift: setup +399.6 ps, hold +14.7 ps | make flat-timing |
| Synthesized cells, buffers and ties aside | lane at most 32,000, top at most 126,000 | lane 16,080, top 62,935 | sign-off size checks |
| Die area | lane at most 4,512 um2, top at most 98,310 um2 | lane 4,510.6 um2 (96.0 x 47.0 um), top 98,308.7 um2 (396.63 x 247.86 um, 1.600:1) | sign-off goals |
| Channels between lane rows | at most 12 um | 8.1 um | top floorplan |
| Lane utilization | 60% start | 63.4% placed, 63.2% routed | make cell-figures |
| Top utilization, own cells over free core | | 28.6% (84.9% with taps and decaps) | make cell-figures |
| SLVT share | at most 32% | 0% at both levels and in all | make cell-figures |
| Scan chain length | at most 500 flops | lane 345, top 368 | make scan-shift-final |
| Scan shift through every chain of the final netlists | every bit | 96 of 96 top chains, 6 of 6 lane chains | make scan-shift-final |
| Insertion delay with 5% OCV, lanes' registers from flat timing | 470 to 560 ps | 473.9 to 555.8 ps (498.9 to 529.3 ps nominal), sinks behind the leaf gates included | make trunk-report |
| Skew across dsp_clk | at most 100 ps | 30.4 ps | make trunk-report |
| Skew inside a partition | at most 80 ps | 3.9 to 4.0 ps in each lane | make trunk-report |
| Partition clock pins | within 20 ps (plan 5 ps) | 4.3 ps | make trunk-report |
| Idle power ratio, standard cells | at most 15% at SS | SS 6.19% (7.18 of 116.07 mW); TT 4.97% (7.17 of 144.32 mW) | make power-ratio |
| Power on the workload, TT | | top 167.85 mW, lane 11.27 mW | sign-off power checks |
| Static IR drop | 2% top, 1% lane | lane 0.17%; top VDD 0.99%, VSS 1.62% | sign-off ir checks |
| Control outputs after reset | none unknown | none unknown | make reset-x |
| Regional gate enables against the gate table | every cycle of every run | 12 of 12 runs | make gate-check |
| Leaf gates: registers against ungated ones, enables against their rule | every cycle of every run | 12 of 12 runs; each of 6 held enables fails its run | make leaf-gate-check |
| Testbench | all runs pass | 12 of 12 | sign-off bench check |
| Coverage, top | 90% lines and branches | 100% lines, 98.7% branches | sign-off coverage check |
| Coverage, lane | 90% lines and branches | 100% lines, 100% branches | sign-off coverage check |
| Mutants, top | 85% of 30, 70% of 20 control | caught of drawn: 27 of 30, 17 of 20 (one more set aside); no port sees the 6 survivors: 5 proved at the ports of `tarn_eq` (commit 04eff23), mutant 24 proved equivalent on the lane | sign-off mutants check; make mutant-port-proofs, make mutant-top-proofs |
| Mutants, lane | 85% of 30, 70% of 20 control | caught of drawn: 30 of 30, 15 of 20; no port of the top sees the 5 survivors (proved) | sign-off mutants check; make mutant-lane-proofs |
| DRC | no violation | 0 in 200 of 1000 windows at the top; 0 at the lane | sign-off drc checks |
| Hand-off views and their checks | every view, every check | 6 kinds of view, models of both modes; model checks at 20 and 80 ps (clock-to-output up to 30 ps wider, 25 before), LEF and SDC checks pass | make handoff handoff-check |

Cell counts: the lane has 16,080 cells at synthesis and 17,485 logic cells
routed; the top 62,935 of its own at synthesis and 81,491 routed; the
design holds 221,371 logic cells in all, near the planned 228,000. Taps per filter
stay at 3, the planned and largest accepted value.

The three exit criteria stand as follows.

| Exit criterion | State |
|---|---|
| Partition and top sign off in both modes | met: SIGNOFF PASS at `tarn_lane` and `tarn_eq`, func and shift, SS/TT/FF |
| A trunk report shows insertion and spread at every regional gate and partition clock pin, within target | met: 473.9 to 555.8 ps with OCV against 470 to 560 ps, leaf gates' sinks included, pins within 4.3 ps, lanes 4.0 ps inside |
| The idle-power ratio is measured from the testbench's idle and sustained runs | met: 6.19% at SS, 4.97% at TT, against 15% and release 1.2's 12% |

Release 1.2 was cut from commit 447387c as the release procedure asks: in a
clean checkout with an empty build folder, `make signoff` (exit 0, 2 h 19 min), then
`signoff run signoff/tarn_lane.toml --release` and
`signoff run signoff/tarn_eq.toml --release` (SIGNOFF PASS, 28 and 30
checks, every recorded figure in agreement: 23 of 23 and 24 of 24), then
`make handoff` and `make handoff-check`. The lane's release run started once
`make signoff` had finished the lane, and ran beside the top's layout and
sign-off; the top's started when `make signoff` had finished the top's
sign-off, and ran beside its own checks; `make handoff` and `make
handoff-check` (exit 0) ran beside the top's release run.
`runs/release_1_2.rst` gives the commands, times and verdict lines of both
cuts, and `runs/release_1_1.rst` those of release 1.1.

Open and weak, none of them a sign-off item (the integration notes list each
with its figure): full-load power at SS stands only 0.29 mW under release
1.1's, on this one layout, and the trial layouts of this release spread over
more than 2 mW; the top's func hold margin at FF is 8.9 ps in sign-off; the
hand-off constraints are stricter than the sign-off
ones on outputs, by the common clock path credit they cannot carry; between
their tables' index points the timing models can still differ from flat
timing by up to about 1 ps, and their clock-to-output arcs may now be up to
30 ps wider than flat timing (25 before); the platform has no SRAM layout,
so the merged GDS holds empty SRAM cells. The controller's valid bits and
error registers and the symbol registers of `u_back` still take the ungated
clock (run record Release 1.2). The top's surviving mutants are proved
unseen at the ports of `tarn_eq` (`make mutant-port-proofs`) or, mutant 24,
equivalent on the lane; those proofs still read one fact from the SRAM model
rather than running it (verification plan, Proofs at the ports), and the
sign-off command counts neither them nor the gate checks. The lanes'
`upd_valid` output and the flags of lanes 1 to 7 reach no output of the top
(verification plan, Findings).

Specified but not built: the 2-tap variant of the lane's filters. Everything
above is for 3 taps, the planned and largest accepted value.

## Sign-off

`make signoff` rebuilds both levels from their sources to GDS, runs the
`signoff` command on each, builds ECO 1 on the top's base and signs it off,
and then runs the project's own checks and the hand-off views on the
delivered design (the ECO's layout and the patched RTL). Every step runs, and
make fails at the end if one did.

| Step | What it checks |
|---|---|
| `signoff-lane`, `signoff-top` | the sign-off command on `signoff/tarn_lane.toml` and `signoff/tarn_eq.toml`; the top's layout is the last pass of its ECO (`make top-final`) |
| `eco1-timing` | setup and hold through every spare that ECO 1 uses, both modes, SS and FF |
| `eco1-verify` | the routed ECO simulated against the patched netlist, with a self-test that moves one connection |
| `signoff-eco1` | the sign-off command on `signoff/tarn_eq_eco1.toml`: the ECO's layout, equivalence with the patched RTL's synthesis, and `[frozen]` against the base's final DEF |
| `flat-timing` | the whole chip timed flat, both modes, SS and FF, with each lane's routed netlist and wires |
| `trunk-report` | insertion and skew of the dsp_clk trunk against the clock plan, with the lanes' register arrivals from flat timing |
| `cell-figures` | utilization, cell counts and SLVT share of each level and in all, and the spares by level and kind against their plan |
| `power-ratio` | idle against full-load standard-cell power from the bench's runs on the final netlists, judged at SS with TT beside it |
| `scan-shift-final` | a pattern shifted through every chain of the final netlists |
| `reset-x` | a four-state simulation in which no control output is unknown after reset |
| `shift-exception-check` | that the shift mode's hold exceptions end only on D inputs of scan flops whose enable the mode holds |
| `gate-check` | every regional gate's enable against the specification's gate table, in all twelve runs of the bench |
| `leaf-gate-check` | every leaf gate's registers against ungated ones and its enable against its rule, in all twelve runs of the bench |
| `handoff`, `handoff-check` | the hand-off views (below) and their checks against the layout |

Each own check has a self-test target (`NAME-selftest`) that feeds it a bad
input and passes only if the check fails. Items not yet met stand in
`signoff/pending` with their figures. Each stage is redone when the content
of its inputs changes, not their dates (`scripts/content_stamp.py`), so
`make -n signoff` shows what a change would redo.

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
| `tb/` | self-checking testbench of `tarn_eq` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock trunk and routing scripts for the flow, and the own checks' scripts |
| `mk/` | make includes by level and by check |
| `scripts/` | the CI script and the own checks' judges |
| `signoff/` | sign-off configurations and the locked limits |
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
the four-state reset simulation, the testbench with coverage and mutants at
both levels, ECO 1's patch with the design and bench checks of its
configuration and its bench's self-tests, the proofs that no port sees the mutants that the bench leaves
(with their self-tests), the lane through global placement with its stage checks, its
equivalence and floorplan checks, the early sign-off of both levels, the top
through placement with its exception and spare checks, the self-tests of the content
stamps, the regional and leaf gate checks with their self-tests, and the
scan shift and scan clock checks of both placed levels.

| Command | What it does |
|---|---|
| `make model` | regenerate `tests/cases` from the model |
| `make bench` | testbench at both levels through the sign-off command |
| `make lane-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make lane-views-final`, `make top-final` | a level routed to GDS, the lane's views, and the top's ECO |
| `make handoff` | the hand-off views of `tarn_eq` |
| `make eco1-rtl`, `make eco1-bench` | ECO 1's patch applied to a copy of the RTL, and its bench with the locked bench on it |
| `make eco1-layout`, `make eco1-pictures` | ECO 1 in metal on the top's base, and pictures of the spares free and in use |
| `make lane-floorplan-check`, `make top-floorplan-check` | each placed level held to its floorplan, scan and spare plan |
| `make power-breakdown` | the top's own power by kind, clock, module and register in both windows, after `make power-ratio` |
| `make mutant-port-proofs`, `make mutant-lane-proofs` | proofs that no port of the top sees the surviving mutants of each level's draw |
| `make mutant-top-proofs` | the earlier proofs of the top's survivors on their modules alone |
| `make eco-parasitics-selftest` | the ECO's hold step given a database with unextracted nets, which it must refuse |
| `make ci` | the CI checks |
| `make signoff` | both levels rebuilt to GDS and signed off, and the own checks |

Results go to `build/`, which may be a link to a cache folder.
