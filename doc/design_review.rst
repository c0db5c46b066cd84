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
