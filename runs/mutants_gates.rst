Mutants of the regional gates
=============================

The top's last full sign-off drew 30 mutants over all modules and 20 in
control logic, and the bench caught 26 and 17 of them. Two of the survivors
hold a regional gate open: ``engine_enable`` stuck at 1 (mutant 14) and
``pin_start | start`` stuck at 1 in the SRAM gate's next enable (mutant 103).
Neither shows at the ports. Between bursts the engine and the SRAMs take no
new state from extra edges, and an SRAM clocked with its chip enable low
changes only its read port, which nothing reads there.

The bench cannot see the gates itself. The sign-off command refuses a bench
that reaches inside the design (its design check lists this as
``bench/inside``), and it runs the bench on a flat mutated netlist in which
the ``u_*_gate`` instances no longer exist. The gate rule is therefore
checked by a second top, ``tarn_eq_gates_tb``, which holds the bench
unchanged, reads every gate wrapper's ``enable``, ``clk`` and ``gclk``, and
compares each enable in every cycle with the gate table of the specification
(Clocks, gating and resets). Its failures go into the bench's own count. The
sign-off command does not run it, so its catches are shown below on edited
copies of the RTL and not in the draw.

The draw was repeated with
``signoff run signoff/tarn_eq.toml --only lock,design,bench,coverage,mutants
--out build/gates/mutants -j 4`` on the frozen RTL (commit bf37766) and the
bench of the working tree::

   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 728 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The draw is the same 50 mutants as before, with the same verdicts, because
neither the RTL nor the bench that the sign-off runs has changed. Mutant 91
(an SRAM chip enable stuck at 1) is set aside by the command's rule.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Earlier draw
     - This draw
     - Gate check
   * - 5: head ONU register loses its reset
     - survived
     - survived
     - not a gate
   * - 14: ``engine_enable`` stuck at 1
     - survived
     - survived
     - every run fails, first at cycle 51
   * - 17: reset of the symbol valid register
     - survived
     - survived
     - not a gate
   * - 24: bit 2 of a lane 5 partial sum stuck at 1
     - survived
     - survived
     - not a gate
   * - 95: MAC 1 ``result_valid`` stuck at 1
     - survived
     - survived
     - not a gate
   * - 103: ``pin_start | start`` stuck at 1 in the SRAM gate's enable
     - survived
     - survived
     - every run fails, first at cycle 51
   * - 107: ``capture`` stuck at 1 in the engine's sequencer
     - survived
     - survived
     - not a gate

The gate-check column comes from copies of the RTL in the build folder with
the one line edited, run through all twelve cases. With the RTL as it is, all
twelve pass the gate check. Cycle 51 is the first cycle after the reset hold
of every case (``dsp_rst_n`` released in cycle 40)::

   BENCH FAIL cycle 51: u_engine_gate enable is 1, so the gate is open while its region must idle
   BENCH FAIL cycle 51: u_sram_gate enable is 1, so the gate is open while its region must idle

The same copies pass all twelve runs of the bench alone. A third copy, not in
the draw, drops the cycle that a one-word burst adds to the engine's gate.
The bench alone passes it too, and the gate check fails the ``runt`` run on
its one-word burst::

   BENCH FAIL cycle 803: u_engine_gate enable is 0, so the gate is closed while its region must clock

Left open: the general draw's four survivors and the control draw's three
stay as listed, the gate check does not count in the sign-off command and is
not run on the netlists, and mutants 5, 17, 24, 95 and 107 have no new test.

Short bursts
------------

Deriving the gate table showed that a burst of one or two words closed the
engine's gate before its loaded taps passed the broadcast's second stage
(the edge that ends cycle 4), so the lanes took the previous broadcast's taps
in cycle 5 and filtered words 0 to 2 of the next burst with them. No case
held such a burst after a stored burst of another context, which is also why
mutant 14 (engine gate held open, which hides the fault) survived at the
ports. The ``runt`` case now ends with an unannounced burst of one word and
one of two words, each after a stored burst and followed by a 60-word burst.
On the RTL of commit bf37766 the bench fails it::

   fail run/test=runt: BENCH FAIL cycle 4012: expected sym_data 1ce5e5db..., got 29f1fbca... (lane 0 first)

The engine's next enable now also covers the cycle after ``start_cycle2``
(``start_cycle3``), so the gate passes the edges that end cycles 2 to 4 for
any burst. With that change the bench passes all twelve runs (17 of 17 items,
``signoff run ... --only lock,design,bench``), and ``make gate-check`` passes
all twelve runs against the corrected gate table. The draws above were made
before the change; the full sign-off of the new RTL draws again.
