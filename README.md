# Tarn-EQ

Tarn-EQ is the RLS polarization tracker and 2x2 butterfly equalizer of a
coherent burst-mode PON upstream receiver, for ASAP7 at 1,062.5 MHz. Eight
hardened lane partitions (`tarn_lane`) each equalize one DP-QPSK symbol per
cycle with 3-tap complex filters, slice it and form the error. The top level
(`tarn_eq`) holds the RLS update engine, the burst controller, the AXI4-Stream
ports on `mac_clk`, eleven 256x128 context SRAMs and the gated `dsp_clk`
trunk.

![Routed top level](runs/tarn_eq_final.png)

**Status: not signed off.** The lane partition `tarn_lane` is routed to GDS
and gives SIGNOFF PASS in both modes (`runs/lane_signoff.rst`). The top is
routed to GDS and has been through the whole sign-off command in both modes
(`runs/top_full_pass.rst`). Its open items stand in `signoff/pending`: the
synthesized top is 4% over the cell ceiling, one shift-mode hold endpoint
misses by 3.0 ps, the trunk report misses its insertion window by 3.5 ps in
the SRAM region and 0.2 ps in one lane, and flat timing finds three
shift-mode hold misses on chain outputs. The figures below come from the runs
named in `runs/`, on the RTL of commit bf37766 and the flow of commit 85cc815
unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbols per cycle (workload run) | at least 8 | 8.000 | bench, RTL |
| Update loop | at most 128 cycles | 110 | bench, RTL |
| Updates inside the 2,048-word preamble | at least 16 | 16, 120 cycles spare | bench, RTL |
| Context load | at most 8 cycles | 5 | bench, RTL |
| Lane sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS: setup +39.1 ps, hold +14.5 ps | runs/lane_signoff.rst |
| Top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF FAIL on size (4.3% over) and one shift-mode hold endpoint (-3.0 ps, FF); 26 checks passed, func setup (+51.7 ps) and hold met at every corner, DRC on 200 of 1000 windows | runs/top_full_pass.rst |
| Top routed, extracted (flow report) | setup and hold met | setup +44.3 ps (SS), hold +7.0 ps (FF) | runs/top_full_pass.rst |
| Flat timing, both modes | setup and hold met | func: setup +31.5 ps, hold +7.8 ps; shift: hold -17.0 ps at 3 chain outputs | make flat-timing |
| Synthesized top cells, buffers and ties aside | at most 60,000 | 62,602 | sign-off size check |
| Outline | 1.6:1 | 396.63 x 247.86 um, 1.600 | top floorplan |
| Channels between lane rows | at most 12 um | 8.1 um | top floorplan |
| Lane utilization | 60% start | 63.4% placed, 63.2% routed | make cell-figures |
| Top utilization, own cells over free core | | 27.6% (85.1% with taps and decaps) | make cell-figures |
| SLVT share | at most 32% | 0% at both levels and in all | make cell-figures |
| Scan chain length | at most 500 flops | lane 345, top 358 | scan stitch |
| Scan shift through every chain of the final netlists | every bit | 96 of 96 top chains, 6 of 6 lane chains | make scan-shift-final |
| Insertion delay with 5% OCV, lanes' registers from flat timing | 470 to 560 ps | 469.8 to 563.5 ps (fails) | make trunk-report |
| Skew across dsp_clk | at most 100 ps | 42.1 ps | make trunk-report |
| Skew inside a partition | at most 80 ps | 3.9 to 4.0 ps in each lane | make trunk-report |
| Partition clock pins | within 20 ps | 9.6 ps | make trunk-report |
| Idle power ratio, standard cells | at most 15% | 13.05% (18.71 of 143.38 mW, TT) | make power-ratio |
| Static IR drop | 2% top, 1% lane | lane 0.17%; top VDD 1.26%, VSS 1.94% | sign-off ir check |
| Control outputs after reset | none unknown | none unknown | make reset-x |
| Testbench | all runs pass | 12 of 12 | sign-off bench check |
| Coverage | 90% lines and branches | passed | sign-off coverage check |
| Mutants, top and lane | 85% of 30, 70% of 20 control | passed (top on RTL bf37766) | sign-off mutants check |

Cell counts: the lane has 16,080 cells at synthesis and 17,485 logic cells
routed; the top 62,756 of its own at synthesis (16,061 of them inverters
behind the scan flops) and 78,481 routed; the design holds 218,361 logic
cells in all, near the planned 228,000. Taps per filter stay at 3, the
planned and largest accepted value.

## RTL freeze

The RTL is frozen at commit bf37766. The die outline is 396.63 by 247.86 um
(98,309 um2, 1.600:1), the lane outline 96.0 by 47.0 um. At the freeze the
routed lane fills 63.2% of its core with logic cells, and the top's own cells
fill 27.6% of the core left free by the lanes and SRAMs (85.1% with taps and
decaps). From here on an RTL change needs a reason from a report, a review or
a failing test, stated in its commit.

## Sign-off

`make signoff` rebuilds both levels from their sources to GDS, runs the
`signoff` command on each, and then the project's own checks on the final
layouts. Every step runs, and make fails at the end if one did.

| Step | What it checks |
|---|---|
| `signoff-lane`, `signoff-top` | the sign-off command on `signoff/tarn_lane.toml` and `signoff/tarn_eq.toml` |
| `flat-timing` | the whole chip timed flat, both modes, SS and FF, with each lane's routed netlist and wires |
| `trunk-report` | insertion and skew of the dsp_clk trunk against the clock plan, with the lanes' register arrivals from flat timing |
| `cell-figures` | utilization, cell counts and SLVT share of each level and in all |
| `power-ratio` | idle against full-load standard-cell power from the bench's runs on the final netlists |
| `scan-shift-final` | a pattern shifted through every chain of the final netlists |
| `reset-x` | a four-state simulation in which no control output is unknown after reset |

Each own check has a self-test target (`NAME-selftest`) that feeds it a bad
input and passes only if the check fails. Items not yet met stand in
`signoff/pending` with their figures.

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
and Python 3 with NumPy. The synthesis, place-and-route, simulation and
equivalence tools and the steps they run are listed in `tools/README.rst`.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the model's cases,
the four-state reset simulation, the testbench with coverage and mutants at
both levels, the lane through global placement with its stage checks, its
equivalence and floorplan checks, the early sign-off of both levels, the top
through placement with its exception checks, and the scan shift and scan
clock checks of both placed levels.

| Command | What it does |
|---|---|
| `make model` | regenerate `tests/cases` from the model |
| `make bench` | testbench at both levels through the sign-off command |
| `make lane-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make lane-views-final`, `make top-final` | a level routed to GDS, and the lane's views |
| `make ci` | the CI checks |
| `make signoff` | both levels rebuilt to GDS and signed off, and the own checks |

Results go to `build/`, which may be a link to a cache folder.
