ECO 1: clamped denominator in the report
========================================

ECO 1 was made metal-only on the spare cells of release 1.3's routed top. Its
RTL change is part of ``rtl/`` from release 1.4 on, and the top is laid out
from that RTL, so the ECO's scripts are no longer part of the build or of
CI. They are kept here as they ran, with ``tarn_eq_eco1.toml``, ``eco1.mk``,
``top_eco1.mk``, ``eco_plan.py``, ``eco1_mutate.py``, ``spare_picture.py`` and
``flow/``, and they run at commit 6ae6e2c (release 1.3), where they stood in
``mk/``, ``scripts/``, ``flow/eco/`` and ``signoff/``. What follows describes
the ECO as it was made then.

Step 4 of the RLS update clamps the denominator d to 2^19 .. 2^24 - 1, and an
update that clamps no longer follows the exact recursion. ECO 1 reports this
per burst in bit 11 of beat 0: the bit is set when at least one committed
update of the burst had d clamped at either bound. The specification (RLS
update, Reports) and the interface description (Report packets, Where
requests meet) give the rule and its edges. The change is made metal-only in
the routed top from spare cells, so ``rtl/`` stays as released and the
change is kept as a patch (``rtl.patch``), which ``make eco1-rtl`` applies to
a copy in ``build/eco1/rtl``.

Structure
---------

The engine already compares s against both bounds to clamp d, and the
reciprocal starts in the cycle in which that comparison is valid. The patch
names the two comparisons and the start (``below``, ``above``, ``divide``).
The comparisons settle late in the cycle, 42 ps before the divisor register
takes them at the slow corner, so a gate and a spare's wire after them
would not meet timing. The patch therefore registers their NOR in every
cycle as it is (``inside_q``), with the start (``divide_q``), and keeps the
divide step's value one cycle later in the register of the update in flight
(``clamped``). The controller keeps the burst's flag, set by
``engine_commit`` while that register is high and cleared by ``start``.
A dropped update is never committed, so it needs
no path of its own, and each update writes the engine's register again before
its commit, so a clamp that was dropped cannot reach the next burst's first
commit. The report FIFO writes the report in the cycle after ``staged``
rises, and a later burst start clears the flag at the end of that cycle at
the earliest, so the report can read the flag directly, with no staging
register.

The bit must cross to ``mac_clk`` in order with its report. Bit 11 of the
report FIFO's word, zero in release 1.2, is kept in every word by synthesis
(registers that load a constant stay, for the equivalence checks), and the
transmitter passes that bit to bit 11 of beat 0. The flag therefore takes
bit 11 of the word, and only the write data of the four words' bit 11
changes. A first version of the patch put the flag in the runt bit's place
(bit 10) and formed the runt bit again from the length in the transmitter.
Synthesis of that patch dropped bit 11 of the words and of the held report,
which nothing read any more, while the metal-only layout keeps them, and the
sign-off command's equivalence check could not decide those five registers.
It also took 44 spares against 28.

New registers
-------------

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Clock
     - Reset
     - Written
   * - ``inside_q``, d within both bounds, every cycle
     - ``u_rls``
     - ``dsp_clk`` behind ``u_engine_gate`` (``engine_clk``)
     - none
     - with the NOR of ``below`` and ``above``
   * - ``divide_q``, the divide step a cycle later
     - ``u_rls``
     - ``dsp_clk`` behind ``u_engine_gate``
     - none
     - with ``divide`` (``busy`` and step ``D_STEP``)
   * - ``clamped``, clamp of the update in flight
     - ``u_rls``
     - ``dsp_clk`` behind ``u_engine_gate`` (``engine_clk``)
     - none
     - with the inverse of ``inside_q`` when ``divide_q`` is high
   * - ``clamped``, flag of the burst
     - ``u_ctrl``
     - ``dsp_clk``, ungated (``dsp_root``)
     - none
     - cleared by ``start``, set by ``engine_commit`` with
       ``engine_clamped`` high

Registers that change meaning, with no new cell:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Carries with ECO 1
   * - ``u_report_fifo.mem[0..3][11]``
     - ``report_clk`` (``u_report_gate``)
     - none
     - the flag, in place of a zero
   * - ``u_axis_tx.report[11]``
     - ``mac_clk``
     - none
     - the flag, in place of a zero

No new register needs a reset: the engine's are written before any commit
reads them, and the flag is cleared at every accepted start, before its
burst's report. All are spare flops outside the scan chains. After a shift
they hold unknown values, and each is defined again by the same events.

Cells
-----

The count by hand was 2 flops and 13 to 22 gates for the first version of the
patch. The ECO's plan on the base of release 1.3 (``make eco1-plan``,
``build/eco1/plan/plan.rpt``) finds 4 new registers and the write data of
the four FIFO words' bit 11 changed, and maps the new logic onto 23 gates of
the spare kinds (8 INV, 6 NOR2, 4 AO21, 3 NAND2, 2 OA21), with one inverter
more where a net of the base exists only inverted: 28 spare cells with the
4 flops, and 85 connections.

Files and commands
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco1-rtl``
     - ``build/eco1/rtl``: ``rtl/`` with ``rtl.patch`` applied, redone when
       the content of either changes
   * - ``make eco1-cases``
     - ``build/eco1/cases``: the twelve runs of the bench and the ECO's runs
       ``bounds``, ``dropped``, ``full``, ``shift`` and ``last``, from
       ``python3 -m model --eco1``; each of the twelve is compared with
       ``tests/cases``
   * - ``make eco1-bench``
     - ``tests/eco1/eco1_tb.sv`` on the ECO's runs and the locked bench on
       the twelve, both on the patched RTL
   * - ``make eco1-bench-selftest``
     - the ECO's bench on the released RTL and on an inverted expected bit,
       each of which must fail
   * - ``make eco1-function``
     - the sign-off command's lock, design, bench, coverage and mutants on
       ``signoff/tarn_eq_eco1.toml`` (design ``eco/eco1/design.json``)
   * - ``make eco1-mutants``
     - thirteen faults of the ECO's logic (``tests/eco1/mutants.txt``), each
       built with ``scripts/eco1_mutate.py`` and run on the ECO's bench,
       which must fail on every one
   * - ``make eco1-cases-selftest``
     - the ``bounds`` run generated without ``--eco1``, whose checks must
       stop the generator
   * - ``make eco1-gates``
     - the ECO's bench on the routed netlists of the ECO's top and the final
       lane, in four states from X
   * - ``make eco1-gates-selftest``
     - the ECO's bench on the base's routed top, where ``bounds`` must fail

Results
-------

Every command above was run on the first patch, pinned to three cores, in
the order of the table. The patch was changed after its first layout (see
Open); ``make eco1-bench`` passes on it as on the first, and the figures of
the sign-off command on it are in the run record of release 1.3.

None of the 289 updates in the twelve runs of ``tests/cases`` clamps, the
216 committed ones and the dropped ones alike (d lies between 1,233,294 and
14,465,479, against 524,288 and 16,777,215), so the twelve runs that ``make eco1-cases`` writes with
``--eco1`` equal ``tests/cases`` byte for byte, and ``make model`` still
leaves ``tests/cases`` unchanged. The locked bench therefore sees bit 11 at
zero in every report, on the released and on the patched design.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco1-bench``, ECO's bench
     - 4 of 4 runs pass; 25 reports, 6 with the bit set; 29 ``scan_clk``
       edges in the ``shift`` run. Later, with ``last``: 5 of 5 runs pass,
       30 reports, 8 with the bit set
   * - ``make eco1-bench``, locked bench on ``build/eco1/cases``
     - 12 of 12 runs pass
   * - ``make eco1-bench-selftest``
     - fails as it must: on the released RTL, ``report 0 clamped bit
       expected 1, got 0`` in ``bounds``; on an inverted bit, ``report 0
       clamped bit expected 1, got 0`` in ``dropped``
   * - ``make eco1-mutants``
     - 12 of 12 faults caught, all by ``bounds`` (on the patch as it now
       stands, with the faults of the transmitter's runt logic replaced by
       faults of bit 11 in the controller). Later, with ``last``: 13 of 13,
       ``flag_set_two_cycles_late`` by ``last`` alone (``report 0 clamped
       bit expected 1, got 0`` at cycle 973)
   * - ``make eco1-cases-selftest``
     - fails as it must: ``bounds: burst at 600: clamped bit 1 does not
       hold``
   * - ``make eco1-gates`` (layout of the current flow, before the release
       cut)
     - 5 of 5 runs pass on the routed ECO
   * - ``make eco1-gates-selftest``
     - fails as it must on the base: ``report 0 clamped bit expected 1, got
       0`` at cycle 1,011 of ``bounds``
   * - ``make eco1-function`` (sign-off command, ``--only
       lock,design,bench,coverage,mutants``)
     - SIGNOFF PARTIAL with all five checks passed: lock 2 of 2, design 14
       of 14, bench 17 of 17, coverage 100% lines and 98.7% branches (99.7%
       and 98.4% by the locked bench alone), mutants 27 of 30 and 17 of 20
       control

The mutant draw on the patched RTL leaves the six survivors of release 1.2,
numbered 6, 17, 24, 95, 104 and 108 (103 and 107 in release 1.2, which the
patch's lines moved). It drew one mutant in the ECO's logic, 100 (the divide
step inverted as the enable of the update's clamp), and the locked bench's
``gatereset`` run caught it. No mutant of the ECO's logic survived, so no
test was added for one.

Open
----

* A first layout of the ECO reported the bit set in every burst with a
  commit: the plan's simulation had taken the rare NOR of the two bounds for
  a constant. The plan now takes a constant only from a tie cell, runs half
  of its patterns as numbers rather than noise, and the routed ECO is checked
  against the patched netlist (``make eco1-verify``) before sign-off.
* The first clamp register, written through an AO22 from the bounds, missed
  setup by 134 ps at the slow corner in the ECO's layout, which is why the
  bounds are now registered as they are.
* The RTL has no scan chains, so no simulation here leaves the ECO's
  registers unknown after a shift as the netlist will. The ``shift`` run
  leaves them at 1 instead.
* The model takes ``DELTA`` as an unsigned 24-bit value where the RTL takes
  it as signed, so no run writes a ``DELTA`` with bit 23 set. That value is
  the one way, besides ``LAMBDA`` under 0x8000, to reach the lower bound.
