Tarn-EQ design review
=====================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second set of cases came from a later
reading of the plan and the requirements. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The runs are those of the verification plan (Tarn-EQ verification).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Descriptors paired with bursts by queue order. One missed grant moves
       every later burst onto another ONU's context, and a descriptor still
       crossing at burst start does the same.
     - serious
     - Descriptors carry a start window on a burst-time counter. A burst takes
       the head descriptor only when its window holds the counter; expired
       ones are discarded and counted; an unmatched burst runs on the default
       context and is never stored.
     - bench run ``grants``, compared with the model's stores and reports
   * - The update loop had 4 cycles of spare, not 22. With the first capture
       at cycle 18 and a 128-cycle interval, update 15 captures at 1,938 and
       closes outside the preamble.
     - serious
     - Update interval of 120 cycles at three taps, loop of 110 cycles (limit
       128), sixteenth update closing 120 cycles before the preamble ends.
     - ``workload`` figures ``update_loop_cycles``, ``preamble_updates`` and
       ``update_margin_cycles``, held as sign-off goals
   * - The die did not fit. Four 55 um lanes and three 12 um channels need
       256 um against a 250 um die.
     - serious
     - Die derived from the lane stacks with 8 um channels; the floorplan is
       derived from the first synthesis.
     - floorplan check in CI on the placed design
   * - Insertion window with OCV. With 5% on the whole path every sink must
       sit between 495 and 533 ps nominal; a 20 ps pin spread and an 80 ps
       lane tree put sinks at 575 ps.
     - serious
     - Target 514 ps nominal, partition pins within 5 ps, lane tree spread at
       most 25 ps, top branches trimmed to the same latency.
     - trunk report on the routed design (``make trunk-report``); the first
       full pass holds every sink but the SRAM region's latest, 3.4 ps over
   * - Partition-pin matching lost to OCV on 130 ps of unshared branch.
     - moderate
     - Symmetric branches of equal length, latency moved into the common trim.
     - trunk report; partition pins within 9.6 ps in the first full pass
   * - SRAM input hold. Same-edge inputs need about 7,600 hold buffers on
       1,518 pins.
     - moderate
     - SRAM inputs come from falling-edge registers beside the pins.
     - hold at the fast corner in the top's sign-off, which passes in func
       mode; top cell count at synthesis and placement
   * - A runt burst after a full one stores the previous ONU's context, since
       its end comes before its own load.
     - moderate
     - A burst is stored only when matched and at least 16 words long, which
       is after its own load.
     - bench run ``runt``
   * - Configuration applied on arrival lands at a cycle set by the clock
       crossing, so the model cannot match bit for bit.
     - moderate
     - Head descriptor prefetched; configuration goes to shadow registers
       that take effect at the next burst start.
     - bench run ``config``
   * - The gate override was released with the reset, so a reset stage inside
       a closed lane kept its value and reset the lane at the next burst.
     - moderate
     - Every gate stays open for 8 cycles after the reset synchronizer
       releases; the minimum reset length includes them.
     - bench run ``gatereset``; four-state reset simulation ``make reset-x``
   * - Report overflow. The sample port has no backpressure, so one report per
       burst cannot hold while ``m_axis_tready`` stays low.
     - moderate
     - Reports are dropped when the FIFO is full and counted; the count
       travels in the next report.
     - bench run ``backpressure``
   * - Scan shift untimed in the flow, since OpenSTA passes no edge through a
       clock gate whose test enable is held at 1.
     - moderate
     - The flow's constraints leave ``scan_en`` free.
     - shift-mode hold at the fast corner at both levels, in the sign-off
       command's slack check and in flat timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Counter alignment waited in a shadow register, so a realignment loaded
       a stale time at the next burst start, and every later burst missed its
       window.
     - serious
     - Alignment is exempt from the shadow rule. It is applied when it leaves
       its synchronizer, with the nominal crossing time added; a burst start
       in the same cycle is matched against the old value.
     - bench run ``align``
   * - An alignment packet queued behind descriptors could not correct the
       counter that held them, for instance after a ``dsp_clk`` reset alone.
     - serious
     - Alignment has its own crossing. Descriptors more than 2^24 cycles ahead
       are discarded, and a full descriptor queue drops new descriptors
       instead of stalling the stream.
     - bench run ``align``
   * - Holding ``scan_en`` at 1 in shift sign-off stops ``scan_clk`` at every
       regional gate, so lane, engine and SRAM-region flops are untimed.
     - serious
     - The shift constraints hold the flops' scan-enable pins at 1 and leave
       the gates' test enables free.
     - ``make scan-clock-check`` on both placed levels; shift-mode timing in
       the sign-off command's slack check at both levels
   * - A reset of ``dsp_clk`` alone cut stream packets, and the restarted
       parser read a payload beat as a header; a cut report lost its
       ``tlast``.
     - moderate
     - Packet state lives on ``mac_clk`` and survives a ``dsp_clk`` reset;
       the report leaving is held on ``mac_clk`` and completed.
     - bench run ``resets``
   * - Half-cycle SRAM paths had no allowance for the clock's duty cycle.
     - moderate
     - The duty cycle at the ``dsp_clk`` pin is specified as 47.5 to 52.5%,
       and the 24 ps it can cost is added to the uncertainty of rise-to-fall
       and fall-to-rise paths.
     - constraints of both levels, held by the early sign-off in CI;
       integration notes
   * - Falling-edge flops last in a chain copy the bit of the rising-edge flop
       before them, so a mixed chain loses one bit.
     - moderate
     - Falling-edge flops come first in each chain, nearest ``scan_in``.
     - ``make scan-shift``, which checks each chain's exact length and fails
       on a chain with a rising-edge flop ahead of a falling-edge one

After the freeze
----------------

Cases found while the design was closed, each with the reason that allowed a
change to the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the broadcast's tap words on the engine's gated clock, a burst
       of one or two words closed the engine's gate before its loaded taps
       passed the second tap stage, so the lanes filtered words 0 to 2 of the
       next burst with the previous broadcast's taps. Found while deriving
       each regional gate's enable cycles.
     - serious
     - The engine's gate stays open to the edge that ends cycle 4 of every
       burst (RTL of commit ef65888).
     - bench run ``runt``, which fails on the RTL before the fix; the gate
       check (``make gate-check``) in every run

Leaf gates
----------

The leaf gates of release 1.2 change the clock structure, so the change was
reviewed as the plan was. One reviewer with no part in it read the
requirements, the specification and the change, worked the first cycle of a
burst, a burst end followed at once by a start, bursts of one and two words,
each reset, scan shift, a configuration packet between bursts and the store
and load of a context through the RTL cycle by cycle, and ran the changed
RTL beside that of release 1.1 in a random differential simulation of about
563,000 cycles (1,398 bursts, 46 ``dsp_clk`` resets, 24 ``mac_clk`` resets),
which found no port difference but the undefined ``sym_data`` between
bursts.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A valid word between bursts that carries no start marker opened the
       window gate and loaded the sample port register whole, although it can
       neither start nor continue a burst. A receiver that keeps
       ``smp_valid`` high between bursts would have kept the windows
       switching.
     - moderate
     - The sample port register and the window gate take a word whole only
       when it is a start word or the word in the port register is in a
       burst.
     - leaf gate check (``make leaf-gate-check``), whose rule for the window
       gate fails a gate that passes any other edge
   * - The specification said that no register behind a leaf gate has a
       reset, but the flags of ``u_back``, then behind a symbol gate, have
       one, which reached them only because that gate followed the lane
       enables and stayed open through a reset.
     - minor
     - Withdrawn with the symbol gate: ``u_back`` is back on the ungated
       clock (run record Release 1.2, Trial layouts), and no register behind
       a leaf gate has a reset.
     - ``make reset-x``
   * - The specification gave the wrong cycles for the ``sym_data`` values
       that change: the windows follow the port until two edges after the
       last word, so the values change only in cycles s + 5 to s + 11, and
       from e + 13 when the next burst starts by e + 9.
     - minor
     - The paragraph now gives those cycles.
     - the bench's check that ``sym_data`` holds from e + 13 to s + 4
   * - The regional gate check reads only the ten regional gates, and an
       enable held high behind a leaf gate changes no port, so neither the
       bench nor that check would see one.
     - minor
     - The leaf gate check holds each leaf gate to its rule in the
       specification's table, in both directions, beside its check that the
       registers behind it load as ungated ones would.
     - ``make leaf-gate-check`` and its self-test, which holds each enable
       open and closed in turn
   * - The interface, the scan paragraph and the integration notes still
       spoke of ten gates on ``scan_en`` and of 1,518 falling-edge flops on
       the ungated clock.
     - minor
     - Those documents now name the leaf gates, their chains and the thirteen
       test enables on ``scan_en``.
     - ``make scan-shift-final`` and ``make scan-clock-check`` on the new
       netlists; the shift-mode timing models

A second reading by another reviewer covered what changed after the first:
the report FIFO's words behind their own gate, the narrower condition for
taking a word, and ``u_back`` back on the ungated clock. It worked bursts
ending with the report FIFO empty, full and one short of full, back-to-back
bursts, runts, each reset in and around the cycle of a report write, the
crossing of the report words to ``mac_clk`` and scan shift, and ran the
changed RTL beside that of release 1.1 for 6.9 million cycles with random
resets, with no port difference.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - From an unknown start, the lanes ran through the reset on windows that
       were never loaded, so ``sym_data`` stayed unknown from the reset to
       the first burst (cycles 41 to 211 in the reviewer's run), where
       release 1.1 had it known from cycle 41. A parent's four-state
       simulation would see it.
     - minor
     - The port register and the window gate also take every word while
       ``hold_open`` is high, so the lanes run on known samples through the
       reset.
     - the leaf gate check's rule for the window gate; ``make reset-x``
   * - The verification plan still described a check of ``u_back`` behind a
       gate, and the review table a fix of the withdrawn symbol gate, and
       cited a run record that did not yet exist.
     - minor
     - Both documents were corrected and the run record written.
     - this table; run record Release 1.2

ECO 1
-----

ECO 1 was reviewed as the plan was. A reviewer with no part in it read the
changed specification and interface, the patch against release 1.2, the
model's change, the ECO's bench and the plan that builds the change from
spares in the routed top (the match, the mapped logic, the spare assignment,
the connections and the timing at both corners in both modes). Each case below
was worked through the patched RTL cycle by cycle.

The ECO's runs ``bounds``, ``dropped``, ``full`` and ``shift`` were
generated again with ``--eco1`` and passed on the patched RTL. Two runs of
the reviewer's own were added beside them. The first has a burst whose only
clamped update is the last one, committed in the end word itself (f_2 = e),
followed at once by the same burst one word shorter, so that update is
dropped. A clamped burst then comes, followed by one-word and two-word bursts
back to back. That run passed. The second run, with ``DELTA`` at 0x900000,
failed as described below. The runt bit formed from the length was compared
with the released ``staged_runt`` for every word index from 0 to 65,535, with
no difference. Setup and hold on the routed and extracted ECO were read at
the slow corner in func mode. No gate-level simulation was run for the
review. The sign-off command's gate-level runs on the ECO's final netlist were
read from their logs before that sign-off run had finished.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The layout ties the clamp of the engine's update to logic 0. The match
       found the leaf ``_066080_`` (the NOR of the two bound comparisons,
       which is high only while s lies inside the bounds) to be all zeros
       under its 2,048 random register states, because random accumulators
       lie inside the bounds about once in 2^20. It took the leaf as the
       constant 0, so ``spare_engine_21_ao22_0`` input B2 is on
       ``spare_engine_21_lo``. The engine's register (``spare_context_5_flop_1``)
       then loads 1 at every reciprocal start and never loads 0. Every burst
       with a committed update then reports bit 11 set. The sign-off
       command's gate-level runs of the locked bench on the ECO's final
       netlist show it, for instance ``workload`` at cycle 2,859, which
       expects beat 0 as 00000305 and gets 00000b05. The ECO's timing step
       passed because it times the logic as built.
     - serious
     - The plan takes a leaf as a constant only where the patched netlist
       drives it from a tie cell or from constant logic. Any other leaf that
       matches no net of the base is rebuilt from its driver, here a NOR2 of
       the base's two comparisons. The planned logic is proved equal to the
       patched synthesized netlist before the connections are made, and the
       layout is built again.
     - equivalence of the ECO's final netlist with the patched synthesis;
       the ECO's four runs and the locked bench's twelve on the ECO's final
       netlist; a self-test of the plan on a leaf that is rarely high
   * - The corrected clamp path has no timing margin left. In the routed ECO
       the bound comparison is valid at 1,300.7 ps and reaches the
       reciprocal's ``denominator`` register with 42.0 ps of slack (slow
       corner, func mode). The fix puts a NOR2, the AO22 and an inverter
       behind the comparison. The AO22 sits in ``engine_21`` and drives
       12.1 fF to the flop in ``context_5``, 32.8 um from its place, which
       alone costs 103 ps. An estimate from the stage delays measured on the
       built ECO puts the path about 90 ps short of setup. The 373.5 ps reported
       through these spares is that of the step decode only.
     - moderate
     - Take the three gates and the flop from the engine cluster nearest the
       comparison's driver. Alternatively, enable the register one cycle
       after the reciprocal starts and give the path from ``acc_re`` a
       two-cycle setup exception, because ``acc_re`` is not written between
       ``D_STEP`` and ``K_STEP``. Time the ECO again in both modes at both
       corners.
     - the ECO's timing step, with the path from ``acc_re`` through the
       comparison to the new register reported
   * - 20 of the 51 spares lie more than 25 um from their place, up to
       43.5 um (``spare_front_1_nand_0``). The reach in Spare cells is
       derived for one gate per fix, but a cluster holds one NAND2 and one
       NOR2, and this patch needs 12 of each. The paths other than the
       engine's close with room to spare (worst 111.9 ps setup at the slow
       corner, 67.6 ps hold at the fast corner).
     - minor
     - Spare cells states that the reach holds for one gate of each kind,
       and that a patch needing more of a kind is judged by the ECO's timing.
     - the ECO's timing step, which times every spare in use
   * - ``DELTA`` with bit 23 set. The RTL takes ``DELTA`` as two's
       complement, as the number formats say, but the model takes it as
       unsigned. A run with ``DELTA`` at 0x900000 fails on the patched RTL at
       cycle 732, the first symbol word filtered with the first update's
       taps. A negative ``DELTA``
       also reaches the lower bound with ``LAMBDA`` inside the specification,
       which RLS update rules out. The interface gives ``DELTA`` no range, and
       the only lower-bound run (``bounds``) uses ``LAMBDA`` 0x7000, outside
       the specification. This fault is in release 1.2 too.
     - moderate
     - The interface gives ``DELTA`` the range 0x000001 to 0x7FFFFF and
       marks bit 23 set as outside the specification. Otherwise the model
       sign-extends ``DELTA``, and RLS update names the negative ``DELTA`` as
       a way to reach the lower bound.
     - a run with ``DELTA`` 0x900000 compared with the model on the patched
       RTL
   * - After a scan shift with no ``dsp_rst_n`` following it, a shifted
       ``staged`` can write a report before any burst start clears the flag.
       The interface promises a correct report for every burst that starts
       after a shift. Every other field of such a report is shifted too, and
       the ``shift`` run does apply both resets, so only the wording is at
       fault.
     - minor
     - The interface row and Reports say that the ECO's registers are
       defined again after the ``dsp_clk`` reset that must follow a shift.
       They also say that the two flops are outside the chains, so no test
       pattern reaches the ECO's logic.
     - ``shift`` run (on the ECO's final netlist, where the registers are
       unknown after the shift)
   * - The ECO's notes are behind the plan. They estimate 13 to 22 gates, but
       the mapped logic has 49 gates and 2 flops (12 NAND2, 12 NOR2, 12 INV,
       9 AO21, 3 AO22, 1 OA21). The four FIFO word bits need their write
       multiplexers rebuilt (12 cells, counted as none) and two leaves need
       an inverter. The Open section still says the layout is not written.
     - minor
     - The notes give the plan's counts, distances and timing.
     - the plan report of ``make eco1-plan``
   * - First committed update clamps, last one does (committed in the end
       word), none does. No fault.
     - none
     - Add the reviewer's first run as an ECO run ``last``, because none of
       the four has a burst whose only clamp is its last commit.
     - ``bounds``, ``full``, ``shift``, proposed ``last``
   * - An update that clamps and is dropped, alone and followed by an
       unclamped commit. No fault.
     - none
     -
     - ``dropped``, proposed ``last``
   * - Both bounds, and d exactly at each bound. No fault in the RTL (see
       ``DELTA`` above for the lower bound).
     - none
     -
     - ``bounds``
   * - Runt, unannounced burst, burst cut by ``dsp_rst_n``, report dropped
       for a full FIFO and the report after it, a start in the cycle after an
       end (the flag is read at the edge that clears it). No fault.
     - none
     -
     - ``bounds``, ``dropped``, ``full``, proposed ``last``
   * - Crossing to ``mac_clk``. The runt bit formed from the length equals
       ``staged_runt`` for every length, saturated ones included. The flag
       crosses in a FIFO word that already crossed, and the beat 0
       multiplexer follows the transmitter's ``report`` register on
       ``mac_clk``, where the output delay of ``m_axis_tdata`` covers it.
       No fault.
     - none
     -
     - the sign-off command's crossing check on the ECO; the locked bench's
       ``runt`` run
   * - Clocks of the new flops. The burst's flag joins an ungated
       ``dsp_clk`` leaf (``clknet_leaf_5_trunk_ungated_net16615``) and the
       engine's joins a leaf of ``u_engine_gate`` (``clknet_leaf_136__018904_``),
       as Spare cells requires. The design's -1.1 ps in the ECO's timing at
       the slow corner is on ``u_rls.p_reg[2][3]``, which shows -1.08 ps on
       the base's own layout with the same script. No fault of the ECO.
     - none
     -
     - trunk report of the ECO's layout

After the review, the first two faults were mended and the layout was built
again. The plan now takes a net as a constant only where a tie cell drives it,
half of its simulation patterns give each register vector and bus a random
magnitude, and ``make eco1-verify`` checks the routed ECO against the patched
netlist before sign-off, with a self-test that moves one connection. The
patch registers the NOR of the two bounds as it is in every cycle and keeps
the divide step's value one cycle later, and the spares are taken in the
order of the logic, each nearest its drivers. The ECO's paths then close with
67.5 ps of setup at the slow corner and 50.9 ps of hold at the fast corner
(``make eco1-timing``), and on the version now in the patch with 70.1 ps and
39.4 ps. The notes (``eco/eco1/README.rst``) give the plan's
counts. The reach of Spare cells now says that it holds for one gate of a
kind and that a larger patch is judged by the ECO's timing.

The three remaining rows were closed later. The interface now gives
``DELTA`` the range 0x000001 to 0x7FFFFF with bit 23 set outside the
specification, as the review proposed, and the model was left unsigned,
which agrees with the RTL inside that range. The interface's scan row and
Reports say that the ECO's registers are spare flops outside the chains and
that the ``dsp_clk`` reset that must follow a shift (Modes and scan) clears
the report stage. The reviewer's first run became the ECO's run ``last``.
On the patched RTL its last update commits one cycle before the end word
reaches the controller. A fault that sets the flag two cycles after the
commit passes the other four runs and fails ``last``, and it stands as the
thirteenth fault of ``make eco1-mutants``.

After the review the flag was moved once more, from the runt bit's place in
the report FIFO's word to bit 11 of the word, which release 1.2 keeps as a
zero and the transmitter already passes to beat 0. Synthesis of the reviewed
version had dropped bit 11 of the words and of the held report, which the
metal-only layout keeps, and the sign-off command's equivalence check could
not decide those five registers. The rows above on the runt bit formed from
the length apply to the reviewed version. The version now in the patch was
reviewed again (ECO 1, final version).

ECO 1, final version
--------------------

The version now in the patch, with the flag in bit 11 of the report FIFO's
word and the runt bit left in bit 10, was reviewed by a reviewer with no part
in it, from the specification (RLS update, Reports, Modes and scan, Spare
cells), the interface description, the patch, the ECO's notes, the released
RTL, the ECO's bench, its faults and the model's change. Each case was worked
through the patched RTL cycle by cycle. ``make eco1-rtl eco1-cases
eco1-bench`` was run and passed, and two runs of the reviewer's own (a
clamped report held on ``m_axis`` through ``dsp_rst_n`` and then one lost to
``mac_rst_n``; a clamped report dropped for a full FIFO with the next burst
in the cycle after) passed on the patched RTL. The ECO's bench was also run
on the routed ECO netlist that the sign-off command had flattened, in a
two-state simulator from four random start states. The ECO's plan, match and
timing outputs and the sign-off report were read, not run. The faults below
are in what verifies the ECO, not in its logic.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The sign-off command never runs the ECO's bench. The ECO's
       configuration lists ``eco1_tb`` with its five runs, but the report of
       the final ECO holds, under bench and under the gate-level runs of the
       synthesized and routed netlists, only the locked bench's twelve runs.
       The 17 items of its bench check are those twelve runs and five
       checks of the instance, the clocks and the reset. Bit 11 is zero in
       every report of the twelve, so no gate-level run in sign-off has
       shown the routed ECO set the bit. The first review's fix for the
       tied-low clamp names "the ECO's four runs ... on the ECO's final
       netlist" as its cover, and that run was never made. In func mode the
       gap is closed formally.
       The routed ECO equals the patched synthesis (16,832 of 16,832
       registers proved), and the RTL check decides the ECO's four flops and
       the FIFO's bit 11. Shift mode is outside both checks, which compare
       only with ``scan_en`` and ``scan_mode`` low.
     - moderate
     - The sign-off command's help gives an extra bench to coverage and
       mutants only. ``make eco1-gates`` runs the ECO's five runs on the
       routed netlists of the ECO's top and the final lane, in four states
       from X, and ``make signoff`` runs it before the ECO's sign-off.
       ``make eco1-gates-selftest`` expects ``bounds`` to fail on the base's
       routed top.
     - ``make eco1-gates``: 5 of 5 runs pass on the routed ECO; the
       self-test fails as it must (run record Release 1.3)
   * - The ECO's ``shift`` run fails on the routed ECO netlist. It stops
       after 10 mismatches, all in cycles 1,208 to 1,222, inside the
       shift window (cycles 1,200 to 1,499), for instance ``report 1
       clamped bit expected 0, got 1 (beat 0 00000400, got ffffdbbf)`` and
       ``sym_valid`` high where no word is listed. The scan chains drive
       ``m_axis`` and the symbol port with shifted data, and the bench
       judges both ports during the shift. In RTL, which has no chains, the
       run passes. The fault is in the bench, not in the ECO's logic, but
       the one run written for the unknown state of the spare flops after a
       shift cannot pass on any netlist with scan chains, so that state is
       tested nowhere.
     - moderate
     - The ECO's bench stops judging ``m_axis`` and the symbol port from
       the start of a shift until the reset that follows it in each domain,
       and the ``shift`` run then checks the runt, unclamped and clamped
       reports after the reset on the routed netlist.
     - ``shift`` in ``make eco1-gates``. The bench before the change fails
       it on the routed ECO in four states too (``report 1 clamped bit
       expected 0, got 1`` at cycle 1,208); with the change it passes
   * - The specification and the interface describe the first structure of
       the patch. Reports says that two registers form the flag and that the
       engine's register is written from the bound comparisons in the cycle
       in which the reciprocal starts. The scan row of Where requests meet
       speaks of the ECO's two registers. The patch has four flops.
       ``inside_q`` (the NOR of the two bounds, every cycle), ``divide_q``
       and the update's ``clamped`` are on ``engine_clk``, the burst's flag
       is on the ungated ``dsp_clk``, and the update's clamp is written in
       the cycle after the reciprocal starts. A check of the netlist written
       from these texts (flops left unknown by a shift, spare flops whose
       clocks join a leaf) would count two.
     - minor
     - Reports and the scan row now name the four flops, their clocks, the
       cycle in which the update's clamp is written, and how each is
       defined again after a shift.
     - reading; ``shift`` in ``make eco1-gates``
   * - The ECO's notes and records lag behind the patch. The notes list the
       runs ``bounds``, ``dropped``, ``full`` and ``shift`` and give "4 of 4
       runs pass; 25 reports, 6 with the bit set". With ``last`` there are
       five runs, 30 reports and 8 with the bit set. They speak of twelve
       faults, all caught by ``bounds``, while the fault list holds thirteen,
       the last added with the run ``last``. The ECO's sign-off
       configuration says the plan connects 124 nets, against the plan's 28
       new nets and 85 connections. The design review's closing paragraph
       keeps the ``DELTA`` range, the scan wording and the run ``last`` open,
       though all three are now in place, and gives 67.5 ps of setup and
       50.9 ps of hold. The ECO's timing outputs of the final version give
       70.1 ps setup at the slow corner and 39.4 ps hold at the fast corner
       through the spares, and 23.3 ps and 13.5 ps for the design.
     - minor
     - The notes, the configuration's comment and the paragraph below the
       first review's table now give the patch as it stands.
     - ``make eco1-bench`` and ``make eco1-mutants`` output; the ECO's
       timing outputs
   * - First committed update of a burst clamps, only the last one does,
       none does. The update's clamp is written at step 28 after its
       capture and read by the commit at step 100. The controller commits
       update j in the cycle in which word f_j - 1 is in its port register,
       only while that word is not the end word, so f_j <= e. A clamp in a
       commit at f_j = e sets the flag one cycle before the end word reaches
       the controller, and the report reads it two cycles later. No fault.
       The specification gives the commit cycle and the cycle of the read.
     - none
     -
     - ``bounds``, ``last``, on the patched RTL and at gate level
   * - An update that clamps and is dropped, alone and followed by a
       committed update that does not clamp. A dropped update never reaches
       ``engine_commit``, so it never sets the flag, and the next update
       writes the engine's register again before its commit. No fault. The
       interface rows give both outcomes.
     - none
     -
     - ``dropped``, ``last``
   * - Both bounds and an unclamped d at a bound. ``below`` and ``above``
       are strict comparisons of 16 ``LAMBDA`` + rnd(s, 6), as RLS update
       says, and equal values are not clamped. No fault. The lower bound is
       reached only outside the specification (``LAMBDA`` under 0x8000), as
       RLS update states.
     - none
     -
     - ``bounds`` (d = 2^19 and d = 2^24 - 1 exactly, clamps at both bounds)
   * - Runt, unannounced burst, burst cut by ``dsp_rst_n``, report dropped
       for a full FIFO and the report after it, a start in the cycle after
       an end. A runt has no commit. The flag does not depend on the match.
       A cut burst builds no report, and the next accepted start clears the
       flag. A dropped report's flag is not carried, because the next start
       clears it. The next start's clear and the FIFO's write of the
       earlier report take the same edge, so the earlier report keeps its
       flag. No fault. Report packets says that the bit covers only its own
       burst, and Reports gives the cycles of the read and of the clear.
     - none
     -
     - ``bounds``, ``dropped``, ``full``, ``last``; the reviewer's
       ``rv_resets`` and ``rv_fullb2b``
   * - Scan shift and leaving scan mode. The four flops hold unknown values
       after a shift. The reset that must follow it holds the gates open and
       resets ``busy``, so ``divide_q`` is zero by its end. The update's
       clamp is written again before any commit, and the flag is cleared by
       the first accepted start before that burst's report. No fault in the
       logic. See the rows above for the text and for the run.
     - none
     -
     - ``shift`` in ``make eco1-gates``
   * - Crossing to ``mac_clk``. Bit 11 is written, held and read like the
       other bits of the word: the FIFO's write data on the gated report
       clock, its read multiplexer, and the transmitter's ``report``, from
       which ``m_axis_tdata`` takes bits 32 x beat + 31 to 32 x beat. The
       sign-off crossing report of the final ECO lists ``mem[0..3][11]`` to
       ``u_axis_tx.report[11]`` under the queue words' entry, with no
       crossing from the four new flops. Bits 15 to 12 stay zero, and the
       runt bit stays in bit 10. No fault.
     - none
     -
     - sign-off crossing check on the ECO; ``full`` (``m_axis_tready`` low
       70% of cycles); ``rv_resets``; the locked bench's twelve runs
   * - Registers that synthesis could drop or merge. The plan's match finds
       four new registers and four changed ones (bit 11 of the FIFO's
       words). The 540 base registers that it lists as gone are all spare
       flops (135 clusters of four). Bit 11 of the words and of the held
       report is read again, and the constant bits 15 to 12 are kept in both
       netlists. No new register equals a register of the base. The
       reciprocal's counter holds 22 in the cycle that ``divide_q`` is high,
       but that is a decode, not a register. No fault. The equivalence is
       decided. The routed ECO equals the patched synthesis in all 16,832
       registers. In the RTL check, 1,402 compare points rest on random
       cycles (1,316 in ``u_rls``, 86 in the controller's error energy),
       none of them the ECO's, against 1,403 on the base.
     - none
     -
     - sign-off equivalence and RTL checks of the final ECO (read, not run)
