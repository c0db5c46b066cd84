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
The SRAMs, whose only model is at TT, are reported apart. The simulation has
no delays, so glitch power is left out, and time that a net spends unknown
counts as no switching.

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

The release draw of the top left seven survivors. None of them changes a port
under the stimulus that the specification allows, so each is decided by a
proof, by the gate check or by the reasoning given here, and no bench run was
added for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Decided by
   * - 5: head ONU register (``u_ctrl.u_desc.head_onu``) loses its reset
     - no port sees it
     - ``make mutant-top-proofs``, unbounded proof on ``tarn_ctrl``, with the
       path from the SRAM read to the context register read from the RTL
   * - 14: ``engine_enable`` stuck at 1
     - caught by the gate check, no port sees it
     - ``make gate-check`` on an edited copy, every run fails in cycle 51;
       ``make mutant-top-proofs``, four proofs on ``tarn_ctrl``,
       ``tarn_rls`` and the reciprocal, with their composition argued
   * - 17: symbol valid register of ``u_back`` loses its reset
     - no port sees it with a reset of 16 cycles or more
     - ``make mutant-top-proofs``, unbounded proof on ``tarn_back`` under two
       assumptions
   * - 24: bit 2 of lane 5's pair sum (``g_component[1].acc``) stuck at 1
     - equivalent
     - ``make mutant-top-proofs``, unbounded proof
   * - 95: ``result_valid`` of MAC 1 stuck at 1
     - no port sees it outside the engine's reset
     - ``make mutant-top-proofs``, unbounded proof of the invariant, with the
       reset window argued
   * - 103: ``pin_start | start`` stuck at 1 in the SRAM gate's next enable
     - caught by the gate check, no port sees it
     - ``make gate-check`` on an edited copy, every run fails in cycle 51;
       ``make mutant-top-proofs``, unbounded proof of the gate's timing on
       ``tarn_ctrl``, with the SRAM model read
   * - 107: ``capture`` stuck at 1 in the engine's ``busy_next``
     - no port sees it
     - ``make mutant-top-proofs``, unbounded proof of the sequencer on
       ``tarn_rls``, with the working registers argued

``make mutant-top-proofs`` runs seven proof scripts and takes about three
minutes. ``make mutant-top-proofs-selftest`` gives each a bad input and
passes only where the proof ends on a counterexample or on unproven
equivalences, never on an error or a time-out. The proofs for mutants 5, 17 and 107 run the mutated copy beside the
RTL. They start both copies from zeros, as the sign-off command's own proofs
do, and leave every later reset to the free inputs. The proofs for mutants 95
and 103 run on one copy, start from any state and hold once a reset has been
taken.

The lane proof copies ``tarn_lane``, forces bit 2 of
``partial[c][0] + partial[c][1]`` to 1 in component 1, and proves the copy
equal to the RTL by induction, with every register and output matched and
only ``acc`` itself left unmatched. Bit 2 cannot reach the output because the
rounding constant 2^13 has no bits below 13, so no carry leaves bits 0 to 12
and the shift by 14 drops them. Its self-test forces bit 13 instead, and the
proof fails on ``scaled``.

The MAC proof runs on a copy of ``tarn_rls`` with free inputs (the
controller's protocol is not assumed) and asserts for both MACs that
``result_valid`` is high exactly when the op field of ``result_tag`` is
nonzero. It is an unbounded proof (PDR) and holds once the engine has taken
one reset and ``rst_n`` has been high at the last four edges. Every reader of
``result_valid`` also decodes one of ``OP_PU``, ``OP_K``, ``OP_TAP`` and
``OP_L``, so in those cycles the stuck bit changes no write. The tag pipeline
has no reset, so within four edges of a reset that cuts an update the mutant
can write stale values into the working registers (Pu, k, the new taps and
the new P entries). Every update writes all of them again before its commit,
which was checked by reading the schedule and not by a run. The self-test
asserts the invariant in every cycle and must fail there.

Mutant 5 leaves a stale ONU in the head register after a reset. Its proof
runs on two copies of ``tarn_ctrl`` with free inputs, the mutated one built on
a copy of ``tarn_ctrl_desc``. Every output but ``sram_address`` matches in
every cycle. ``sram_address`` matches at every store, and at every read whose
word is taken, which is the read in the cycle before a capture with
``context_use_stored`` set. The proof also shows that this cycle holds a read
access and no write. It is a k-induction of depth 4 with smtbmc and z3, and
asserts, to be inductive, that every register of the two copies matches except
the head ONU and ``sram_address``, and that the head ONUs match while the head
is valid. ``tarn_context`` takes the SRAM's read word only at a capture with
``use_stored`` set, and ``tarn_ctrl`` reads ``read_count`` only in the same
cycle, which was read from the RTL and not run. A stale ONU thus addresses
only reads that no output uses, the class that the sign-off command sets aside
when its analysis finishes. The self-test asks ``sram_address`` to match in
every cycle and fails.

Mutant 17 lets the symbol valid register of ``u_back`` copy lane 0's valid
flag during a reset. Its proof runs on two copies of ``tarn_back`` with PDR
and matches all four outputs in every cycle under two assumptions, both
written in the script. A core reset lasts 16 edges or more, since a pin reset
lasts 16 cycles at least (specification, Resets) and the synchronizer and the
two-stage pipeline keep ``core_rst_n`` low as long. Lane 0's ``sym_valid`` is
low after every edge that follows an edge at which ``rst_n`` was low, because
the lane registers its ``rst_n`` once more. The gates hold the lanes' clock
open through a reset. The self-test allows core resets of two edges and fails.

The SRAM gate of mutant 103 is open in every cycle. Its proof runs on one copy
of ``tarn_ctrl`` with the top's enable flop modeled without ``hold_open``,
which only adds edges. Every cycle with ``sram_access`` or
``context_capture`` set ends with an edge that the RTL's gate passes, and
every capture follows a read access in the cycle before, by a k-induction of
depth 16. The SRAM model
changes its array only at an edge with its chip enable and write enable set,
and with the chip enable low it sets ``rd_out`` to X. The mutant's extra edges
therefore come only in cycles without an access or a capture, and the X they
leave on ``rd_out`` is replaced by the next read before any capture takes it.
The context register changes only at a capture. The SRAM model's behaviour
was read and not run. The self-test delays the modeled enable by one edge and
fails at the first read.

Mutant 107 sets the engine's ``busy`` in every cycle without a commit or an
abort, so between updates the engine runs its schedule on the last window.
Its proof runs on two copies of ``tarn_rls`` and assumes, as the RTL's own
assertion states, that a commit comes only while the RTL's engine is ready.
Whenever the RTL's engine is busy, the mutant's is busy at the same step and
issues the same words to both MACs, by a k-induction of depth 4. The working
registers (Pu, k, the new
taps and the new P entries), the reciprocal and the accumulators may differ
when a capture comes, and each is written again by the update at a fixed step
before the commit. A proof of that part, with one invariant per register
over both copies' datapaths, was tried by k-induction and ended undecided, so
it is argued and not proved. The engine's ``ready`` output, which the mutant
also changes, drives no logic of the top.

Mutant 14 keeps the engine's regional gate open, so the engine region takes
the edges that the RTL's gate stops. Its proofs run the region on the root
clock, as the mutant does, beside ``tarn_ctrl`` and the top's reset pipeline,
hold counter and enable flops, with the reset synchronizer's output free.

.. list-table::
   :header-rows: 1

   * - Proof
     - Property
     - Method
   * - gate
     - In every cycle after the first with ``engine_enable`` low, the engine's
       reset is high, load, capture, error and commit are low, the sequencer
       is idle at step 0 with both issue words zero, and the edge changes
       neither ``busy``, ``step``, ``ready``, the issue words, the window and
       error registers, ``p_out``, ``taps_out``, the broadcast's stage 1 taps
       nor any lane's tap words
     - k-induction of depth 4 from zeros, MACs and reciprocal cut to free
       outputs
   * - count
     - Every capture comes at least 4 open edges after the last closed cycle,
       and every reciprocal start at least 31
     - PDR from zeros, same cut
   * - drain
     - From any state with the sequencer idle, the issue words zero and every
       other input of ``tarn_rls`` free, both MACs take zero operands, and
       after 4 edges no register of either MAC and no working register (Pu,
       k, the new taps, the new P entries) changes
     - check of depth 6, asserted only at edge 5 from a free state
   * - recip
     - From any state without a start, the reciprocal's count is zero after
       31 edges
     - check of depth 32, asserted only at edge 31 from a free state

The drain and reciprocal checks are bounded in depth, but each asks its
property only at one edge counted from an unconstrained state, so the depth
covers every case. The first cycle from zeros has ``engine_enable`` low with
the engine's reset low. The gate proof shows the enable high and the reset
still low in the second cycle, so both copies take that reset edge.

The composition is argued. The stopped edges change only the MACs, the
working registers and the reciprocal, and with zero operands and no start
these read only each other (read from the RTL). The mutant therefore drains
an aborted update's pipeline earlier than the RTL, starting from the same
state, and both reach the same drained state before the next capture and
before the next reciprocal start, which are the first edges that read it.
The reciprocal is read only by ``OP_K``, after its start. The first edge from
zeros writes zero into every register without a reset, which was also read
from the RTL. ``scan_en`` only adds edges to the RTL's gate. Which registers
move while the gate is closed was read from the RTL and the drain self-test,
not from a counterexample reached from a reset.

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

The proofs for mutants 5, 14, 17, 103 and 107 cover the module named in
each, under the assumptions stated. The steps from those modules to the
ports, the working registers of mutant 107 and the composition of mutant 14's
proofs rest on the reasoning above.
