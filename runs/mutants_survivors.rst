Survivors of the mutant draws
=============================

The release 1.0 sign-off of the top caught 26 of the 30 mutants of its
general draw and 17 of the 20 of its control draw. The same draw, repeated on
commit e105be1 with ``signoff run signoff/tarn_eq.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mutants_top_before``,
gave the same figures and survivors. Seven survived: 5, 14, 17
and 24 in the general draw, and 95, 103 and 107 in the control draw. None of
them changes a port under the stimulus that the specification allows, so no
case and no bench check was added, and the bench and the RTL are those of the
release. Each survivor is decided instead by a proof at the ports of
``tarn_eq`` (Proofs at the ports, below), and mutants 14 and 103 also by the
gate check.

Mutant 24 is equivalent. The rounding constant of the lane's final sum is
2^13, so bit 2 of the pair sum cannot carry into bits 14 and up.
``make mutant-top-proofs`` proves the mutated ``tarn_lane`` equal to the RTL
by induction, with every register and output matched, in about 10 s. Mutant
95 holds MAC 1's ``result_valid`` at 1, and the same target proves on
``tarn_rls`` with free inputs (PDR, a few seconds) that each MAC's
``result_valid`` equals a nonzero op in its tag once a reset has been taken and
``rst_n`` has been high at the last four edges. The four edges after a reset
that cuts an update are argued and not proved. ``make
mutant-top-proofs-selftest`` passed: the lane proof fails with bit 13 forced,
on 13 bits of ``scaled``, and the MAC proof fails when the invariant is asked
in every cycle.

The same target proves four more survivors, each on the module named, and
took 34 s in all with the two above, before the proof of mutant 14 below was added. Mutant 5 is proved on ``tarn_ctrl`` with
free inputs. Mutant 17 is proved on ``tarn_back`` with core resets of 16 edges
or more and lane 0's flag cleared one edge after the top's. For mutant 107 the
sequencer of ``tarn_rls`` is proved to match the RTL's while the RTL's engine
is busy, with commits only while it is ready. For mutant 103 the SRAM gate's
timing is proved on ``tarn_ctrl``. The result lines were::

   mutant_top_head_onu: tarn_ctrl matches the RTL at every output, and at sram_address for every store and every read the capture uses
   mutant_top_back_valid: every output of tarn_back matches the RTL with resets of 16 edges or more
   mutant_top_engine_busy: while the RTL's engine is busy, both sequencers hold the same step and issue the same words
   mutant_top_sram_gate: the sram gate passes every access and capture edge, and every capture follows a read

Each ended with ``DONE (PASS, rc=0)``, by k-induction except the proof on
``tarn_back``, which PDR closed. ``make mutant-top-proofs-selftest`` passed,
with all six proofs failing on their bad inputs. For these four it printed::

   mutant_top_head_onu: no proof (always)
   mutant_top_back_valid: no proof (2 reset edges)
   mutant_top_engine_busy: no proof (always)
   mutant_top_sram_gate: no proof (late)

A further proof of mutant 107, that ``p_out`` and ``taps_out`` match in every
cycle and ``taps_next`` at every commit, was tried as a k-induction over both
copies' datapaths with one invariant per working register. At depth 6 it was
stopped after 10 minutes. At depth 2 it ended ``DONE (UNKNOWN, rc=4)`` after 7
minutes, with an induction counterexample on the invariant for the new tap 4
from step 64. Neither run counts, and the script was not kept.

Mutants 14 and 103 were run through ``make gate-check`` on copies of the RTL
with the one line edited. Every one of the twelve runs failed::

   workload: BENCH FAIL cycle 51: u_engine_gate enable is 1, so the gate is open while its region must idle
   workload: BENCH FAIL cycle 51: u_sram_gate enable is 1, so the gate is open while its region must idle

For mutant 14, ``scripts/mutant_top_engine_gate.sh`` runs four proofs with
the engine region on the root clock, as the mutant clocks it, and took 126 s.
While ``engine_enable`` is low the engine is idle and every edge leaves its
sequencer, its context and the broadcast's tap words unchanged (k-induction,
depth 4). Every capture comes at least 4 open edges after the gate was last
closed and every reciprocal start at least 31 (PDR). From any idle state the
MACs take zero operands and hold after 4 edges (depth 6), and the reciprocal
stops after 31 (depth 32). Both checks ask their property only at that edge
from a free state. It printed::

   mutant_top_engine_gate: every edge the engine's gate stops holds the sequencer, the context and the tap words, feeds the MACs no operand, and comes at least 4 open edges before a capture and 31 before a reciprocal start, which drain the MACs and the reciprocal

Each proof ended with ``DONE (PASS, rc=0)``. The step from these proofs to
the ports is argued in the verification plan (Mutants). The stopped edges
move only the MACs, the working registers and the reciprocal of an aborted
update, the mutant drains them earlier, and both copies are drained before
the next edge that reads them. The self-test asks the hold at open edges
(a check of 80 steps, since the gate first opens some 50 cycles after reset)
and a drain of 3 edges. ``make mutant-top-proofs-selftest`` now passes a bad
input only where its proof ends on a counterexample or on unproven
equivalences, not on an error or a time-out, and printed::

   mutant_top_lane_sum.sh 13: ERROR: Found 13 unproven $equiv cells
   mutant_top_mac_valid.sh always: DONE (FAIL, rc=2)
   mutant_top_head_onu.sh always: DONE (FAIL, rc=2)
   mutant_top_back_valid.sh 2: DONE (FAIL, rc=2)
   mutant_top_engine_busy.sh always: DONE (FAIL, rc=2)
   mutant_top_sram_gate.sh late: DONE (FAIL, rc=2)
   mutant_top_engine_gate.sh open: DONE (FAIL, rc=2)
   mutant_top_engine_gate.sh early: DONE (FAIL, rc=2)
   mutant-top-proofs-selftest: every proof failed on its bad input

The reciprocal check, asked at edge 30 in a copy by hand, failed at step 30.
The count proof was not given a bad input.

The draw was repeated after these changes with
``signoff run signoff/tarn_eq.toml --only lock,design,bench,coverage,mutants
--out build/signoff/mutants_top_after -j 4``::

   PASS  bench        17 of 17 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 628 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The draw and its verdicts are those of the release, since the sign-off
command reads neither the proofs nor the gate check. Mutant 91 is again set
aside by the command's rule for an SRAM chip enable.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release draw
     - After
     - Verdict
     - Decided by
   * - 5: head ONU register loses its reset
     - survived
     - survived
     - no port sees it
     - ``make mutant-port-proofs`` (context, head_onu)
   * - 14: ``engine_enable`` stuck at 1
     - survived
     - survived
     - caught by the gate check, no port sees it
     - ``make gate-check``, 12 of 12 runs fail; ``make mutant-port-proofs``
       (gate)
   * - 17: symbol valid register of ``u_back`` loses its reset
     - survived
     - survived
     - no port sees it with a reset of 16 cycles or more
     - ``make mutant-port-proofs`` (back)
   * - 24: bit 2 of lane 5's pair sum stuck at 1
     - survived
     - survived
     - equivalent
     - ``make mutant-top-proofs``
   * - 95: MAC 1 ``result_valid`` stuck at 1
     - survived
     - survived
     - no port sees it
     - ``make mutant-port-proofs`` (engine, valid)
   * - 103: ``pin_start | start`` stuck at 1 in the SRAM gate's enable
     - survived
     - survived
     - caught by the gate check, no port sees it
     - ``make gate-check``, 12 of 12 runs fail; ``make mutant-port-proofs``
       (context, sram_gate)
   * - 107: ``capture`` stuck at 1 in the engine's ``busy_next``
     - survived
     - survived
     - no port sees it
     - ``make mutant-port-proofs`` (engine, busy)

The survivors point at logic that no port needs: ``result_valid`` of the MACs
repeats the tag's op, the engine's ``ready`` reaches only an assertion, the low
bits of each lane component's sum are shifted away, and two resets (the head
ONU and ``u_back``'s symbol valid) are not needed by any defined behaviour.
The RTL is unchanged.

The gate check and the proofs do not count in the sign-off command. The run record Mutants gave a rate for mutant 24 (one symbol
in about 8,000), which the lane proof shows to be wrong.

Proofs at the ports
-------------------

The module proofs above left the step from each module to the ports of
``tarn_eq`` argued. ``make mutant-port-proofs`` replaces that step with a run
for all six survivors that the lane proof does not settle. Each proof holds
two copies of a region of ``tarn_eq``, the RTL's and the mutant's, fed the
same inputs, and shows that every output of the region with a load in
``tarn_eq`` is equal in both in every cycle, so that no port can differ. The
method, its abstractions and what it reads instead of running are in the
verification plan (Mutants, Proofs at the ports).

The whole set ran on commit 5f060a9 (RTL of the release) with
``taskset -c 4-11 make -k -j4 mutant-port-proofs mutant-port-proofs-selftest``
in 7 min 54 s::

   mutant_top_port_context: with the head ONU out of its reset, every output of the region with a load in tarn_eq matches the RTL
   mutant_top_port_context: with the sram gate open in every cycle, every output of the region with a load in tarn_eq matches the RTL
   mutant_top_port_gate: every output of the engine region with a load matches the RTL's in every cycle, p_out and taps_out from the third, with no SRAM access in the second
   mutant_top_port_back: with every reset of 16 cycles or more, the copy of tarn_back without the reset of symbol_valid drives all four outputs as u_back does inside tarn_eq
   mutant_top_port_engine: p_out, taps_out and the tap words match the RTL's at every engine edge, so no port of tarn_eq sees mutant 95
   mutant_top_port_engine: p_out, taps_out and the tap words match the RTL's at every engine edge, so no port of tarn_eq sees mutant 107
   mutant-port-proofs: no port of tarn_eq sees any of the 6 survivors

Every bad input ended on a counterexample::

   mutant_top_port_context.sh head_onu held: was asserted in frame 15
   mutant_top_port_context.sh head_onu visible: was asserted in frame 0
   mutant_top_port_context.sh sram_gate early: was asserted in frame 13
   mutant_top_port_context.sh sram_gate visible: was asserted in frame 0
   mutant_top_port_back.sh output: DONE (FAIL, rc=2)
   mutant_top_port_engine.sh valid always: DONE (FAIL, rc=2)
   mutant_top_port_engine.sh valid phase: DONE (FAIL, rc=2)
   mutant_top_port_engine.sh busy early: DONE (FAIL, rc=2)
   mutant_top_port_engine.sh busy phase: DONE (FAIL, rc=2)
   mutant_top_port_gate.sh early: DONE (FAIL, rc=2)
   mutant_top_port_gate.sh closed: DONE (FAIL, rc=2)
   mutant_top_port_gate.sh acc: DONE (FAIL, rc=2)
   mutant-port-proofs-selftest: every proof failed on its bad input

.. list-table::
   :header-rows: 1

   * - Mutant
     - Engine
     - Time alone
   * - 5
     - ABC: register correspondence, 4-step bounded check, k-induction of
       depth 2
     - 172 s on four cores
   * - 103
     - as for mutant 5
     - 187 s on four cores
   * - 17
     - PDR
     - 22 s
   * - 95
     - PDR for the commit protocol, 1-step induction in four runs
     - 4 min 50 s on four cores
   * - 107
     - as for mutant 95
     - 5 min 11 s on four cores
   * - 14
     - PDR for the control facts, k-induction (yices) for the schedule and
       the pair
     - 4 min 52 s on four cores

Three results change what the module proofs said. The bad input of mutant 95
reaches what was argued before: a capture, an abort at step 6 and a reset at
steps 9 to 11 let a stale tag write MAC 1's first Pu row in the mutant only,
and the port proof shows that the update writes it again before any read. For
mutant 14, a reset while the gate is closed can leave the accumulators, the
working registers and the reciprocal different in the two copies for good,
so the argument that both drain to the same state was wrong as written. They
stop mattering only because every update writes each of them before reading
it, which the schedule run proves. The first cycle from zeros, which the
module proofs left out, shows at ``p_out`` and ``taps_out`` for mutant 14, and
the port proof covers it (verification plan, Proofs at the ports).

A first version of the proof of mutant 14 passed in 122 s on a wrong model.
It folded the RTL's X values before making them free, which turned every cut
multiplier product into 0 in both copies. The script now frees X and undriven
nets straight after reading the RTL, and counts the 16 free products that
feed the accumulators. The module proofs are not free of such choices either.
The head ONU proof sets X bits to zero in both copies. Arrays that the reader
turns into memories start from any value where a script does not map them,
which is more general than the zeros that their description gave.
``mutant_top_port_back.sh`` also passed, by hand, with resets of two cycles.

The proofs of mutants 14, 95 and 107 give every gated register the enable
that its gate latches. ``mutant_top_port_icg.sh``, added to the same targets
on commit 2dd9b09, proves that model on the kit cell's function (PDR, under
a second), and fails with the enable of the cycle before::

   mutant_top_port_icg: behind the clock gate a register takes the edge that ends every cycle with enable | test_enable high, and no other
   mutant_top_port_icg.sh late: DONE (FAIL, rc=2)

Lane
----

The lane has no bench of its own: the top's bench tests it where it stands.
Its release draw caught all 30 of the general draw (4 more proved equivalent
by the command) and 15 of the 20 of the control draw. The five survivors are
all in ``rtl/tarn_lane.sv``: 96, 98, 106 and 108 change ``upd_valid`` (its
reset inverted, stuck at 1, its reset value stuck at 1, stuck at 0), and 103
takes the reset away from the ``start_stage`` flag pipeline.

``make mutant-lane-proofs`` (2 min 49 s with its selftest on two cores)
decides all five. A fan-out query of the whole top's RTL shows that the
lanes' ``upd_valid`` reaches no output of ``tarn_eq``: the top ties it to
``lane_error_valid``, which only the unused-signal reduction reads, so it has
no load once the RTL is read. ``start_stage`` reaches only ``sym_burst_start``.
A miter of the top against a copy whose ``start_stage`` keeps shifting during
reset, with the SRAMs cut to free outputs, every other input free, independent
power-up states and every ``dsp_rst_n`` low period at least the specification's
16 cycles, proves by PDR (abc pdr with z3) that ``sym_burst_start`` is equal in
both after the fourth ``dsp_clk`` edge of the first reset. A cover under the
same assumptions reaches a burst start at the output, so the proof is not
vacuous::

   upd_valid: outputs reached: none
   upd_valid: PASS, reaches no output of tarn_eq
   start_stage: outputs reached: sym_burst_start
   start_stage: PASS, reaches sym_burst_start
   [lane_start_reset_proof] summary: engine_0 (abc pdr) returned PASS
   [lane_start_reset_proof] DONE (PASS, rc=0)
   [lane_start_reset_reach] reached cover statement ... step 75
   mutant-lane-proofs: PASS

``make mutant-lane-proofs-selftest`` feeds the query lane 0's
``sym_burst_start``, which must reach an output, and the miter a reset of two
cycles, which leaves a power-up 1 in ``start_stage`` behind a closed lane gate.
Both fail as they must (``selftest: FAIL, reaches sym_burst_start`` and
``DONE (FAIL, rc=0)`` with a counterexample at step 21). Copies of the miter
outside the target passed with resets of five cycles and failed at four, so
the pipeline is flushed 11 cycles inside the minimum.

The draw was run before and after on the lane as on the top, with
``signoff run signoff/tarn_lane.toml --only lock,design,bench,coverage,mutants``
(``--out build/signoff/mutants_lane_before`` on commit e105be1 and
``--out build/signoff/mutants_lane_after`` on the working tree of commit
6424db8)::

   100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
   75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both runs gave these lines and the same five survivors, since neither the
bench nor the lane's RTL changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release draw
     - After
     - Verdict
     - Decided by
   * - 96: reset of ``upd_valid`` inverted
     - survived
     - survived
     - no port of ``tarn_eq`` sees it
     - ``make mutant-lane-proofs``, fan-out query
   * - 98: ``upd_valid`` stuck at 1
     - survived
     - survived
     - no port of ``tarn_eq`` sees it
     - ``make mutant-lane-proofs``, fan-out query
   * - 103: ``start_stage`` loses its reset
     - survived
     - survived
     - no port sees it with every reset of 16 cycles or more
     - ``make mutant-lane-proofs``, fan-out query and unbounded miter proof
   * - 106: reset value of ``upd_valid`` stuck at 1
     - survived
     - survived
     - no port of ``tarn_eq`` sees it
     - ``make mutant-lane-proofs``, fan-out query
   * - 108: ``upd_valid`` stuck at 0
     - survived
     - survived
     - no port of ``tarn_eq`` sees it
     - ``make mutant-lane-proofs``, fan-out query

``upd_valid`` is a finding: the interface defines it on the partition's
ports, but the top takes each lane's error at a fixed phase and never reads
it, so one flop and one pin of every lane serve nothing. Only a bench of the
lane alone could kill these four mutants. The lanes' flags of lanes 1 to 7
reach no output either, because ``tarn_back`` takes lane 0's flags for all
eight, so a flag mutant shows at the top only through ``u_lane0``. The RTL is
unchanged.

Release 1.4
-----------

The clamped flag of the report is part of the RTL from release 1.4 on, with
two more clocked blocks in ``tarn_rls.sv`` and the engine's ``clamped`` output
read by the controller. The proofs above state the same properties about the
same mutants on that RTL (commit ad483ba): the guards expect the new
structure exactly; the gate proof's load check allows ``engine_clamped`` as
the one direct path from the engine region into the controller; the engine
proofs compare the flag too, mutant 95 in every cycle and mutant 107 from
step D + 2 of each update, which covers every commit; the engine-gate proof
holds the divide-step flop and the flag on every stopped edge; and the
engine-busy proof leaves the flag free, as the sequencer alone is its
subject. The engine proofs now end::

   mutant_top_port_engine: p_out, taps_out and the tap words match the RTL's at every engine edge, and the clamp flag at every commit, so no port of tarn_eq sees mutant 95
   mutant_top_port_engine: p_out, taps_out and the tap words match the RTL's at every engine edge, and the clamp flag at every commit, so no port of tarn_eq sees mutant 107

``make mutant-port-proofs`` and its self-test passed in 7 min 27 s on four
cores, and ``make mutant-top-proofs``, ``make mutant-lane-proofs`` and their
self-tests in 6 min 32 s. The new comparisons of the flag were seen to fail
on scratch copies with the clamp inverted or loaded wrongly, by hand; no
self-test target feeds them a bad input.
