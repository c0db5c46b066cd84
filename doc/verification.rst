Tarn-EQ verification
====================

The design is checked against a bit-exact and cycle-exact reference model in
Python (``model/``). The model generates each run's stimulus and expected
outputs into ``tests/cases/RUN/``, and the self-checking testbench
(``tb/tarn_eq_tb.sv``) replays the stimulus on ``tarn_eq`` and compares every
symbol word and every report beat. ``make model`` regenerates the cases.

Runs
----

Each run is one plusargs entry of the bench, ``+test=RUN``, and reads
``tests/cases/RUN/``. All runs together stay under 40 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``workload``
     - sustained traffic: back-to-back bursts of several ONUs with the
       default 2,048-word preamble and a payload; prints the figures
   * - ``idle``
     - bursts separated by long idle gaps with every gate closed, for the
       idle-power ratio
   * - ``grants``
     - a missed grant, a late descriptor, an unannounced burst, a descriptor
       more than 2^24 cycles ahead, a stale head descriptor over a reset, and
       exact narrow windows on the counter restarted by a reset
   * - ``runt``
     - a runt burst right after a full burst of the same ONU and of another
   * - ``b2b``
     - back-to-back bursts of the same ONU and of different ONUs
   * - ``config``
     - ``LAMBDA``, ``LAMBDA_INV``, ``DELTA`` and ``PREAMBLE_LEN`` written
       during a burst, taking effect at the next; a weak burst of an ONU
       followed by a full-scale one, whose outputs saturate both ways
   * - ``backpressure``
     - ``m_axis_tready`` low for many bursts: report drops and their count;
       a full descriptor queue and the count of dropped descriptors
   * - ``align``
     - routine realignment while bursts run, and a ``dsp_clk`` reset followed
       by descriptors queued ahead of the alignment packet
   * - ``gatereset``
     - ``dsp_rst_n`` between bursts with every gate closed, then a burst in
       the first cycle allowed
   * - ``resets``
     - each reset alone in mid-traffic, with an access in the first cycle
       after each ends; a ``dsp_clk`` reset inside a multi-beat stream packet
       and while a report leaves
   * - ``count``
     - 2,048 stored bursts of one ONU, so that its stored-burst count
       reaches bit 11
   * - ``minreset``
     - both resets at their minimum length, alone and together, in each
       cycle of a transfer between the clocks, from a random start state

Case files
----------

Every file holds one hexadecimal value per line, most significant digit
first, with no address marks, so that ``$readmemh`` reads it. Cycle numbers
count ``dsp_clk`` rising edges from the first edge of the run (cycle 0).

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Fields, low bit first
   * - ``dsp.hex``
     - one per ``dsp_clk`` cycle, 232 bits
     - [223:0] ``smp_data``, [224] ``smp_valid``, [225] ``smp_burst_start``,
       [226] ``smp_burst_end``, [227] ``dsp_rst_n``, [228] ``mac_rst_n``,
       [229] ``m_axis_tready``, [231:230] zero
   * - ``axis.hex``
     - one per stream beat, 104 bits
     - [63:0] ``tdata``, [64] ``tlast``, [71:65] zero, [103:72] the cycle
       from which the beat is offered
   * - ``sym.hex``
     - one per symbol word, 296 bits
     - [255:0] ``sym_data``, [256] ``sym_burst_start``, [257]
       ``sym_burst_end``, [263:258] zero, [295:264] the cycle in which the
       word is at the port
   * - ``rep.hex``
     - one per report beat, 32 bits
     - the beat; every fourth carries ``m_axis_tlast``
   * - ``upd.hex``
     - one per committed update, 800 bits
     - [383:0] taps before, [767:384] taps after, [775:768] lane,
       [791:776] b_j, [799:792] burst number in the run (0 first; bursts cut
       by a reset count, ignored starts do not)
   * - ``meta.hex``
     - four lines
     - cycles to run, symbol words, report beats, committed updates

Values in ``dsp.hex`` are applied just after the rising edge that starts
their cycle. The reset and ``m_axis_tready`` columns are applied in the same
way, so they change at ``dsp_clk`` edges, which are asynchronous to
``mac_clk``. A stream beat is offered from the first ``mac_clk`` edge after
its cycle begins, and held until it is taken, later beats waiting in order.

The bench checks that ``sym_valid`` is high in exactly the listed cycles, with
the listed data and markers, that ``sym_data`` holds still between bursts while
the lanes are gated (from cycle e + 13 after a burst's end word to cycle
s + 4 of the next burst), and that the report beats arrive in the listed
order. Cases keep every event that crosses between clocks far enough from the
next event that depends on it, so that the outcome does not depend on where
``mac_clk`` edges fall.

The bench sees only the ports, because the sign-off command also runs it on
flat netlists and on mutated copies of the design, where the gate instances
no longer exist. The regional clock gates are checked by a second top,
``tarn_eq_gates_tb`` (``tb/tarn_eq_gates_tb.sv``), which holds the bench as
it is and reads the ``enable``, ``clk`` and ``gclk`` ports of every
``u_*_gate`` wrapper. From each run's stimulus it works out, for every cycle,
which gates the gate table of the specification (Clocks, gating and resets)
opens: the bursts that the pins start and end, and the hold through each
``dsp_clk`` reset. In every cycle from the one after ``dsp_rst_n`` first falls
it compares each enable with that rule, and at every edge it checks that the
gated clock rises exactly when the enable was high. A mismatch is counted as
a bench failure, with the gate and the cycle::

   BENCH FAIL cycle 2000: u_engine_gate enable is 1, so the gate is open while its region must idle

Other simulations
-----------------

A four-state simulation of the RTL (``make reset-x``) starts with every
register unknown and checks that ``sym_valid``, ``sym_burst_start``,
``sym_burst_end``, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast``
are known through both resets and a ``dsp_clk`` reset alone. A scan shift
simulation (``make scan-shift``) shifts a pattern through every chain of each
placed netlist and checks every bit, its inversions and each chain's exact
length. ``make scan-shift-final`` does the same on the final netlists.
``make scan-clock-check`` checks that ``scan_clk`` reaches every register,
macro and clock gate in shift mode. ``make gate-check`` runs
``tarn_eq_gates_tb`` on each of the twelve cases in four states, with the
kit's cell models and the SRAM model that replaces the written word. Each has a self-test that shows it failing on a broken
input. The gate check's self-test (``make gate-check-selftest``) holds one
enable flop at 0 or 1 from a chosen cycle of the ``idle`` run
(``+gate_selftest=NAME +gate_selftest_from=CYCLE``, which only the self-test
gives) and expects that run to fail on that gate in that cycle.

``make leaf-gate-check`` runs ``tarn_eq_leaf_gates_tb``
(``tests/leaf_gates``) on the same twelve cases, also in four states. At
every edge that a leaf gate holds, the registers behind it must hold what they
would have loaded: the SRAM write registers the write word at the falling
edge, and the report FIFO's words, which nothing may write then. The lane windows are
compared with windows that the bench forms from the sample pins at every
edge, in every cycle in which a lane's ``win_valid`` is high. Each gate must
also pass exactly the edges that its rule in the specification's leaf gate
table names, so an enable held high, which no port shows, fails the run. Its
self-test (``make leaf-gate-check-selftest``) holds each leaf gate's enable
flop low inside a burst and high between bursts, one run each, and expects
each run to fail on that gate in the cycle it names.

Clamped bit
-----------

The clamped bit of the report (specification, Reports) has five runs of its
own in ``tests/cases``, which the model writes with the other twelve. Each
holds checks on the model's result, so that the generator stops when a run no
longer drives the edge it was written for.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``bounds``
     - d clamped at 2^24 - 1 in the first update and not in the later ones;
       a runt in the cycle after that burst; d clamped at 2^19 in an
       unannounced burst (``LAMBDA`` 0x7000); d exactly 2^19 (zero samples,
       ``LAMBDA`` 0x8000) and exactly 2^24 - 1 (``DELTA`` and ``LAMBDA``
       found by the generator), both unclamped
   * - ``dropped``
     - a clamped update that is dropped, then a burst whose first update
       commits unclamped; a burst cut by ``dsp_rst_n`` after a clamped
       commit, then a runt and a full burst; an unclamped commit followed by
       a clamped update that is dropped
   * - ``full``
     - a clamped burst whose report is dropped for a full report FIFO, then a
       queued report without a clamp; clamped, runt and clamped reports
       queued behind a slow MAC
   * - ``shift``
     - a clamped burst, a scan shift of 300 cycles and both resets, then a
       runt, an unclamped and a clamped burst
   * - ``last``
     - a burst whose only clamped update is its last, committed one cycle
       before the end word reaches the controller; the same burst one word
       shorter in the cycle after, so that update is dropped; a clamped
       burst followed by runts of one and two words back to back

The clamp testbench (``tests/clamp/clamp_tb.sv``) replays them on the RTL,
checks every report beat and symbol word, and names the clamped bit of beat 0
when that bit alone differs. A run's ``shift.hex`` lists the cycles in which
the bench raises ``scan_mode`` and ``scan_en`` and clocks ``scan_clk``. In a
netlist the chains drive the symbol port and ``m_axis`` during a shift, so
each port goes unjudged from the start of a shift to the end of its domain's
reset after it. The RTL has no scan chains, so the ``shift`` run leaves the
four flops at 1 from the burst before, which the next reports must not show.
``make clamp-bench`` runs the five runs, and ``make clamp-bench-selftest``
expects the bench to fail on a copy of the RTL that never sets the flag and on
a case whose first expected clamped bit is inverted. ``make clamp-mutants``
builds each of the thirteen faults of ``tests/clamp/mutants.txt`` into a copy
of the RTL, and every fault must fail at least one run. The sign-off command
takes the bench as an added bench for coverage and mutants
(``signoff/tarn_eq.benches.toml``).

Resets of one domain alone
--------------------------

The reset testbench (``tests/resets/reset_alone_tb.sv``, ``make
reset-alone``) holds ``mac_rst_n`` high after power-up and places each fall of
``dsp_rst_n`` at a chosen phase of both clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``phantom``
     - 1 to 15 unannounced one-word bursts before each of 144 falls, never a
       multiple of 8 since the last reset, all of whose reports must leave;
       no ``m_axis_tvalid`` that belongs to no burst after the fall. The falls
       take 12 offsets after a ``dsp_clk`` edge and 12 after a ``mac_clk``
       edge, and 23 of them have the third ``dsp_clk`` edge before the first
       ``mac_clk`` edge.
   * - ``ready``
     - stream beats without a gap through 130 falls that sweep the last
       470 ps before a ``mac_clk`` edge; ``s_axis_tready`` changes only at a
       ``mac_clk`` edge, and every beat that a MAC sampling
       ``s_axis_tready`` 500 ps late counts as sent is taken by the receiver
   * - ``drops``
     - one-beat descriptors, discarded as soon as they reach the head,
       through 192 falls that sweep the whole ``mac_clk`` period; no
       descriptor is counted as dropped at the input

``make reset-alone-selftest`` takes back the mends of the read side and of
``s_axis_tready`` (``tests/resets/unmended.patch``) and expects ``phantom``
to fail on reports that no burst built and ``ready`` on beats lost between
edges. With only the write side's mend taken back
(``tests/resets/unmended_full.patch``) it expects ``drops`` to fail on a
descriptor counted as dropped. The bench reads the receiver's registers by
name, so it runs on the RTL only, in CI and in ``make signoff``, and not as an added bench of the sign-off command, which builds benches that see only the ports.

The flush testbench (``tests/resets/reset_flush_tb.sv``, ``make
reset-flush``) drives ``tarn_eq`` only at its ports. It queues two to six
reports of unannounced one-word bursts with ``m_axis_tready`` low, then
asserts ``dsp_rst_n`` alone for 16 ``dsp_clk`` cycles, with the fall at eight
phases of both clocks. After the release exactly the report already on
``m_axis`` at the fall must complete, every beat must match a runt report,
and no other report may leave until a new burst ends, whose report must then
leave as usual. A round with ``m_axis_tready`` high and a round that holds
five reports without a reset keep it from passing vacuously. ``make
reset-flush-selftest`` ties the queues' reset off on both clocks, and then
only their ``mac_clk`` synchronizer, and expects both copies to fail.

The phantom testbench (``tests/resets/reset_phantom_tb.sv``, ``make
reset-phantom``) repeats the ``phantom`` run with ``tarn_eq`` driven only at
its ports: the same
144 falls, every report leaving before the fall, and no ``m_axis_tvalid``
after it until the next burst. ``make reset-phantom-selftest`` expects it to
fail on the RTL before the read side's mend and on a copy whose queue reset
on ``mac_clk`` is asserted one edge late, because the output flop of
``u_mac_queue_reset_sync`` has no asynchronous reset; the flush testbench
passes on that copy.

Idle-power ratio
----------------

``make power-ratio`` runs the ``workload`` and ``idle`` runs on the final
netlists of the top and the eight lanes, with the kit's cell models and an
SRAM model that replaces the written word, from an unknown start state. Each
run must pass, and gives its window: from ``busy_start_ns`` to
``busy_end_ns`` at full load, from ``idle_start_ns`` to ``idle_end_ns``
between bursts. A second run of each records the switching of every net in
its window, and every pin of a net takes the net's activity. The power of
the standard cells is summed with the extracted parasitics of the final
layouts, with the clocks' activity taken from the simulation, so that a
closed gate stops its region. The same activity is priced at SS (0.63 V,
100 C), where the ratio of idle to full-load power must be at most 15%, and
at TT (0.7 V, 25 C), which the report shows beside it. Every library read at
SS, the lane's slow view included, must state that supply and temperature.
Release 1.2 also holds the ratio at SS to its own target of 12%.
The SRAMs, whose only model is at TT, are reported apart. The simulation has
no delays, so glitch power is left out, and time that a net spends unknown
counts as no switching. ``make power-breakdown`` prices the top's own cells
from the same activity, one session per window, and sorts them by kind, by
the root or gate that clocks them and by module, counts the registers that
have a data enable and those that toggle, and follows each switching logic
cell to the first register, lane pin or port that it feeds.

Figures
-------

The ``workload`` run prints these figures, measured at the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measurement
     - Limit
   * - ``symbols_per_cycle``
     - symbols delivered per cycle from the first to the last symbol word of
       the run's back-to-back bursts
     - at least 8
   * - ``context_load_cycles``
     - f + 2, where word f is the first of a burst whose symbols equal the
       filter output with the loaded taps and not with the previous ones
     - at most 8
   * - ``update_loop_cycles``
     - the largest f_j - b_j + 8 over the updates, where f_j is the first
       word whose symbols equal the output with update j's taps
     - at most 128
   * - ``preamble_updates``
     - updates of the first burst with f_j + 8 < ``PREAMBLE_LEN``
     - at least 16
   * - ``update_margin_cycles``
     - ``PREAMBLE_LEN`` - (f_15 + 8) in the first burst
     - not negative

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic and runs the bench on each. It counts only the bench, which sees the
ports, so a mutant that keeps a regional gate open where nothing reads the
extra edges (the engine's and the SRAMs' gates between bursts) survives its
draw. The gate check catches those in its own runs on edited copies of the
RTL. The draws and their survivors are in the run records (Mutants, Mutants
of the regional gates, and Survivors of the mutant draws).

Survivors of the top's draw
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The draw of release 1.2 left six survivors, the draw of release 1.1 seven.
The draw follows the text of the RTL, so the leaf gates moved its numbers:
release 1.1's mutant 5 is mutant 6 now, and release 1.1's mutant 14
(``engine_enable`` stuck at 1) is no longer drawn, though its proof still
runs. None of them changes a port under the stimulus that the specification
allows, so no bench case was added for them. Each is decided by a proof at
the ports of ``tarn_eq`` (``make mutant-port-proofs``), mutant 24 by an
equivalence proof of the lane. The gate check also catches mutants 14 of
release 1.1 and 103.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Proof
     - Region
   * - 6 (5 in release 1.1): head ONU register (``u_ctrl.u_desc.head_onu``)
       loses its reset
     - no port sees it
     - ``mutant_top_port_context.sh head_onu``
     - ``tarn_ctrl``, ``tarn_context`` with its SRAMs, the SRAM gate and its
       enable flop
   * - 14 of release 1.1, not drawn in release 1.2: ``engine_enable`` stuck
       at 1
     - no port sees it; caught by the gate check
     - ``mutant_top_port_gate.sh``
     - ``tarn_rls`` and the broadcast's tap words, beside one copy of
       ``tarn_ctrl``, the reset pipeline, the hold counter and the enable
       flops
   * - 17: symbol valid register of ``u_back`` loses its reset
     - no port sees it with every reset of 16 cycles or more
     - ``mutant_top_port_back.sh``
     - ``tarn_back``, inside the whole of ``tarn_eq``
   * - 24: bit 2 of lane 5's pair sum (``g_component[1].acc``) stuck at 1
     - equivalent
     - ``mutant_top_lane_sum.sh``
     - ``tarn_lane``
   * - 95: ``result_valid`` of MAC 1 stuck at 1
     - no port sees it
     - ``mutant_top_port_engine.sh valid``
     - ``tarn_rls`` and the broadcast's tap words
   * - 103: ``pin_start | start`` stuck at 1 in the SRAM gate's next enable
     - no port sees it; caught by the gate check
     - ``mutant_top_port_context.sh sram_gate``
     - as for mutant 6
   * - 107: ``capture`` stuck at 1 in the engine's ``busy_next``
     - no port sees it
     - ``mutant_top_port_engine.sh busy``
     - as for mutant 95

Proofs at the ports
"""""""""""""""""""

Each proof builds two copies of a region of ``tarn_eq`` that holds the
mutated logic, the RTL's and the mutant's, and feeds both the same inputs. An
input of the region is either a free value, the same in both copies, or
driven by one shared copy of the RTL around it. If every output of the region
that has a load in ``tarn_eq`` is equal in both copies in every cycle, the
rest of ``tarn_eq`` sees the same values in both designs, and by induction
over time so does every port. Each script checks with a query of the top's
RTL that the outputs it leaves out (``engine_ready``, and the nets that stay
inside the region) have no other load, and fails otherwise.

Both copies start from zeros, and every later reset comes from the free
inputs. In the proof of mutant 6 the mutated register starts from any value.
The proof of mutant 17 starts from any state and compares the outputs from
the fourth ``dsp_clk`` edge of the first reset. Only the specification's
rules are assumed. ``scan_mode`` is low in func mode, in the proofs of
mutants 6, 103 and 17, since with it high every SRAM read returns X, and
``scan_en`` is low in the proof of mutant 17. That proof also takes a reset at
power-up and every low period of ``dsp_rst_n`` lasting 16 cycles or more
(Resets).
Every other fact that a proof needs is proved in the same script and fails it
if it fails. These are the commit protocol (every commit finds the RTL's
engine ready, the RTL's own assertion) for mutants 14, 95 and 107, and for
mutant 14 the gate and controller facts and which schedule step writes and
reads each working register.

These abstractions are used, and each admits every behaviour of the design:

* The SRAM arrays are not kept (5, 103). A read word is free, and is shared by
  the copies only where both read one address at one edge. Every write is
  asserted equal in both copies, which keeps the two arrays equal.
* The multipliers' products are free (14, 95, 107). The mutant's product
  equals the RTL's where both copies took equal operands at their own last
  two edges.
* Every X of the RTL or of the SRAM model becomes a free value, separate in
  each copy.
* Logic outside the region is cut to free inputs that both copies share. For
  mutant 17 these are the lanes' symbol words and the SRAMs' read words.

The proofs of mutants 6, 103 and 17 step at half a ``dsp_clk`` period and
keep the kit's latch-based clock gate and the falling-edge registers as they
are. The proofs of mutants 14, 95 and 107 step once a cycle (95 and 107 once
an engine edge) and give every gated register the enable that the gate
latches, ``enable`` or ``test_enable`` during the cycle.
``mutant_top_port_icg.sh`` proves that model exact on the kit cell's
function, with the enable from a root-clock flop and the test enable moving
only after a rising edge.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Engine
     - Bad inputs, each ending on a counterexample
   * - 6
     - ABC: register correspondence, then a bounded check of 4 steps and
       k-induction of depth 2
     - read words asked to match while the RTL's last SRAM edge was a read;
       ``config_read`` stuck at 0 added to the mutant
   * - 103
     - as for mutant 6
     - read words asked to match in the start cycle; ``config_read`` stuck at
       0 added to the mutant
   * - 17
     - PDR
     - the lost reset moved to ``sym_valid``
   * - 95
     - PDR for the protocol, then a 1-step induction split over four runs
     - a Pu row asked to match through a reset; a controller that commits
       before the engine is done
   * - 107
     - as for mutant 95, with each working register matched once the RTL's
       step has passed the step that writes it
     - operands asked to match one step early; a controller that commits
       before the engine is done
   * - 14
     - PDR for the control facts, k-induction of depth 1 (yices) for the
       schedule and the pair
     - the gate facts asked in the first cycle; accumulators taken as set
       one step early; ``p_out`` and ``taps_out`` asked in the second cycle
   * - clock gate as an enable (14, 95, 107)
     - PDR, a step a half period
     - a register enabled by the cycle before's enable

Read and not run: for mutant 14, the second cycle from zeros. In that cycle
the mutant's engine has taken a reset edge that the RTL's has not, so
``p_out`` and ``taps_out`` differ. They load only the SRAMs' falling-edge
data registers behind ``u_store_gate`` (query), the control run proves that
no SRAM access comes in that cycle and that ``store_enable`` equals the
engine gate's enable in every cycle, so those registers load again at the
next falling edge after an engine edge, and the SRAM model ignores its write
data while its chip enable is low (read from the model).
Synchronizer metastability and reset edges finer than half a period are not
covered.

``make mutant-top-proofs`` keeps the earlier proofs on the modules alone, with
free inputs, which the port proofs replace as the verdict. They are weaker:
the steps from each module to the ports were argued, the head ONU proof sets
the RTL's X bits to zero in both copies, and arrays that the reader turns
into memories start from any value where no script maps them.

Survivors of the lane's draw
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lane is tested where it stands, so its mutants are seen only through the
top's ports. Its release draw left five survivors in the control draw, and
none of them reaches a port of ``tarn_eq``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Decided by
   * - 96: reset of ``upd_valid`` inverted
     - no port sees it
     - ``make mutant-lane-proofs``, fan-out query of the top's RTL
   * - 98: ``upd_valid`` stuck at 1
     - no port sees it
     - ``make mutant-lane-proofs``, fan-out query of the top's RTL
   * - 103: ``start_stage`` loses its reset
     - no port sees it with every reset of 16 cycles or more
     - ``make mutant-lane-proofs``, fan-out query and an unbounded miter proof
       of the top
   * - 106: reset value of ``upd_valid`` stuck at 1
     - no port sees it
     - ``make mutant-lane-proofs``, fan-out query of the top's RTL
   * - 108: ``upd_valid`` stuck at 0
     - no port sees it
     - ``make mutant-lane-proofs``, fan-out query of the top's RTL

The fan-out query reads the whole top's RTL with the kit cells as functional
models and lists the outputs that the lanes' ``upd_valid`` and
``start_stage`` reach: none for the first and ``sym_burst_start`` for the
second. The miter holds two copies of the top with shared inputs, one with
``start_stage`` shifting through reset, the SRAMs cut to free outputs and
independent power-up states. It assumes func mode, a free-running
``dsp_clk`` (one step a half period), every other input free in every step,
and every low period of ``dsp_rst_n`` at least 16 cycles long (Resets), and
proves by PDR that the two ``sym_burst_start`` outputs are equal after the
fourth ``dsp_clk`` edge of the first reset. A cover under the same
assumptions reaches a burst start at that output. Synchronizer metastability,
shift mode and reset edges finer than half a period are not covered. The
self-test feeds the query lane 0's ``sym_burst_start`` and the miter resets
of two cycles, and both must fail.

Findings
^^^^^^^^

The survivors show logic without a function at the ports. The RTL is left as
it is.

* ``result_valid`` of each MAC carries the same information as a nonzero op
  in the tag that travels beside it.
* The engine's ``ready`` output is read only by an assertion inside
  ``tarn_rls``, and ``busy`` holding low between updates only saves power.
* The low 14 bits of each lane component's ``acc`` are computed and then
  shifted away, so they reach no output.
* The head ONU register's reset and the reset of ``u_back``'s symbol valid
  register are not needed by any behaviour the specification defines.
* The lane's ``upd_valid`` output is defined on the partition's ports, but
  the top takes each lane's error at a fixed phase and never reads it, so one
  flop and one pin of every lane serve nothing at the top.
* The flags of lanes 1 to 7 (``sym_valid``, ``sym_burst_start``,
  ``sym_burst_end``) reach no output, since ``tarn_back`` takes lane 0's flags
  for all eight lanes.
* The reset of the lane's ``start_stage`` matters only for resets shorter than
  the 16-cycle minimum: without it the pipeline is flushed within five cycles.
* In the SRAM gate's next enable, the ``pin_start`` inside
  ``smp_burst_end & (pin_start | live)`` adds nothing, since ``pin_start`` is
  a term of the same OR.

Every survivor of both draws is decided at the ports of ``tarn_eq`` by a run.
What those runs read and did not run is listed under Proofs at the ports.
