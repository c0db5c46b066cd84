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
RTL. The draws and their survivors are in the run records (Mutants, and
Mutants of the regional gates).
