Tarn-EQ specification
=====================

Tarn-EQ is the polarization tracker of a coherent burst-mode PON upstream
receiver. Eight lane partitions each equalize one DP-QPSK symbol per
``dsp_clk`` cycle with a 2x2 butterfly of 3-tap complex filters, slice the
result and form the error against the pilot sequence or the decision. A
recursive least-squares (RLS) update engine takes one lane's regressor and
error at a time, updates the gain, the 6x6 inverse-correlation matrix P and
the taps, and broadcasts the taps to all lanes. A burst controller loads each
ONU's context (P and taps) from eleven single-port SRAMs at burst start and
stores it at burst end.

The block is implemented in ASAP7 at 1,062.5 MHz (941 ps) as a top level
``tarn_eq`` that holds eight instances, ``u_lane0`` to ``u_lane7``, of one
hardened partition ``tarn_lane``. Ports, registers and packets are given in
the interface description (Tarn-EQ interface).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 3 (accepted 2 to 3)
     - taps per filter
   * - N
     - 2 x ``TAPS`` = 6
     - regressor length and order of P
   * - I
     - 120 at three taps, 96 at two
     - update interval in cycles
   * - B0
     - 18
     - word of the first regressor capture
   * - D
     - I - 18 = 102
     - words from a regressor capture to the first word filtered with its taps
   * - L
     - 8
     - lane latency, window pins to symbol and error pins
   * - ``PREAMBLE_LEN``
     - 2,048 (configurable, 0 to 65,535)
     - preamble length in words
   * - Shortest stored burst
     - 16 words
     -

The implementation builds ``TAPS`` = 3. The rules for two taps are stated so
that the size can move, but that variant is not built.

Number formats
--------------

All values are two's complement. ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` with
an arithmetic shift (round half up). ``sat_n(x)`` clamps x to
[-2^(n-1), 2^(n-1) - 1]. A complex value has its real part in the low half of
its field.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale (value = integer x scale)
     - Range
   * - Sample component (XI, XQ, YI, YQ)
     - 7
     - 2^-6
     - [-1, 1)
   * - Tap component
     - 16
     - 2^-14
     - [-2, 2)
   * - Symbol output component
     - 8
     - 2^-6
     - [-2, 2)
   * - Reference (pilot or decision)
     - 8
     - 2^-6
     - +32 or -32
   * - Error component
     - 12
     - 2^-6
     - [-159, 160] in use
   * - P entry component
     - 24
     - 2^-20
     - [-8, 8)
   * - Pu component, gain k component
     - 24
     - 2^-20
     - [-8, 8)
   * - lambda (``LAMBDA``)
     - 16, unsigned
     - 2^-16
     - [0.5, 1)
   * - 1/lambda (``LAMBDA_INV``)
     - 18, unsigned
     - 2^-16
     - (1, 2]
   * - Denominator d
     - 24, unsigned
     - 2^-20
     - [0.5, 16)
   * - Reciprocal r
     - 22, unsigned
     - 2^-20
     - (1/16, 2]

A sample of 28 bits holds XI in bits 6:0, XQ in 13:7, YI in 20:14 and YQ in
27:21. The X polarization is x = XI + jXQ, the Y polarization y = YI + jYQ.

Data path
---------

Sample word k carries the eight symbol-spaced samples 8k to 8k+7, sample 8k+i
of lane i in bits 28i+27 to 28i. Lane i filters sample n = 8k+i. Its window is
the 84-bit value {s(n-2), s(n-1), s(n)}, sample n in bits 27:0, n-1 in 55:28
and n-2 in 83:56. Lanes 0 and 1 take the missing samples from the word that
was at the sample port in the previous cycle, whatever it carried.

The regressor of a window is u = [x(n), x(n-1), x(n-2), y(n), y(n-1), y(n-2)]
with integer components (scale 2^-6). Each output polarization has six taps,
w_X for X and w_Y for Y, ordered as u. The filter forms, for each output,

    acc = sum over m of conj(w[m]) x u[m]

which is acc_re = sum (w_re u_re + w_im u_im) and acc_im = sum (w_re u_im -
w_im u_re), kept exactly (at most 27 bits). The output component is
``sat_8(rnd(acc, 14))``. Unit taps (16,384 on the middle tap of the XX and YY
filters) therefore pass x(n-1) and y(n-1) unchanged.

The slicer decides each output component separately: +32 where the component
is zero or positive, -32 where it is negative. The reference is the pilot
during the preamble and the decision on the payload. The error of a component
is the reference minus the output, sign-extended to 12 bits.

Pilot sequence
^^^^^^^^^^^^^^

The pilot bits p[m] follow PRBS31: p[m] = 1 for m = 0 to 30 and
p[m] = p[m-31] xor p[m-28] for m >= 31. The sequence restarts at every burst,
word 0 being the burst-start word. Symbol n = 8k + i takes p[4n], p[4n+1],
p[4n+2] and p[4n+3] for XI, XQ, YI and YQ. A bit of 0 stands for +32, a bit of
1 for -32. Word k is in the preamble when k < ``PREAMBLE_LEN``.

Pipeline and latency
^^^^^^^^^^^^^^^^^^^^

Cycles of a burst are counted from the cycle in which the burst-start word is
at the sample port (cycle 0), so that word k is at the port in cycle k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event for word k
   * - k
     - sample word at ``smp_data``
   * - k + 1
     - in the sample port register
   * - k + 2
     - window, pilot and flags at every lane's ``win_*`` pins
   * - k + 10
     - symbols and error at the lane's ``sym_*`` and ``upd_*`` pins (L = 8)
   * - k + 11
     - in the top's symbol register
   * - k + 12
     - at ``sym_data``

The latency from ``smp_data`` to ``sym_data`` is therefore 12 cycles. A window
that is at a lane's pins in the same cycle as ``tap_load``, or later, is
filtered with the new taps. Earlier windows use the previous taps.

RLS update
----------

Each update j uses the window of lane (j mod 8) from word b_j and that window's
error. The regressor is captured from the top's window register (it is not
returned by the lane). With integer components and the formats above, one
update computes, for i and m from 0 to 5:

1. P is Hermitian and held as its upper triangle. For m < i,
   P[i][m] = conj(P[m][i]).
2. ``Pu[i] = sat_24(rnd(sum_m P[i][m] x u[m], 6))`` (complex products,
   the sum kept exactly).
3. ``s = sum_i (u_re[i] Pu_re[i] + u_im[i] Pu_im[i])``, kept exactly (the real
   part of u^H Pu; the imaginary part is not formed).
4. ``d = clamp(16 x LAMBDA + rnd(s, 6), 2^19, 2^24 - 1)``.
5. ``r = floor(2^40 / d)``, by radix-2 restoring division, one quotient bit a
   cycle. r has at most 22 bits.
6. ``k[i] = sat_24(rnd(Pu[i] x r, 20))`` for both parts.
7. The taps move by ``k conj(e)``. For X, with error e_X = (eI, eQ) of the
   X output:
   ``w_X_re[i] = sat_16(w_X_re[i] + rnd(k_re[i] eI + k_im[i] eQ, 12))`` and
   ``w_X_im[i] = sat_16(w_X_im[i] + rnd(k_im[i] eI - k_re[i] eQ, 12))``.
   w_Y moves alike with e_Y.
8. For i <= m: ``t = P[i][m] - rnd(k[i] conj(Pu[m]), 20)`` for both parts,
   where k conj(Pu) = (k_re Pu_re + k_im Pu_im) + j(k_im Pu_re - k_re Pu_im),
   then ``P[i][m] = sat_24(rnd(t x LAMBDA_INV, 16))``. A diagonal entry's
   imaginary part is set to zero.

Every step uses the P and taps of the previous committed update, or of the
loaded context for the first update of a burst. ``LAMBDA`` and ``LAMBDA_INV``
are the values active for the burst.

An update is clamped when its d before the clamp of step 4,
``16 x LAMBDA + rnd(s, 6)``, lies under 2^19 or over 2^24 - 1. A value
exactly equal to a bound is not clamped. A clamped update no longer follows
the exact recursion. While P is positive semi-definite s is not negative, so
with ``LAMBDA`` at 0x8000 or more d can fall under 2^19 only through the
rounding of Pu, and the lower bound acts in practice only for ``LAMBDA``
under 0x8000, which is outside the specification. The upper bound acts for
a large P and a strong regressor, for instance the first update of a burst
on a default context with ``DELTA`` near 8. The report of each burst says
whether a committed update of the burst was clamped (Reports).

Schedule
^^^^^^^^

Update j captures word b_j = B0 + j x I of the burst (18, 138, 258 and so on
at three taps) from lane j mod 8. Its taps are at every lane's ``tap_data``
pins with ``tap_load`` high in cycle b_j + D + 2, so the first word filtered
with them is f_j = b_j + D (b_j + 102 at three taps). The engine's P and taps
take the update's results at the end of cycle f_j, which commits it. The next
capture
comes at b_j + I, after f_j, so every error that the engine uses was formed
with the taps of the previous update.

An update is captured only while its word belongs to the burst (b_j <= e, the
burst-end word). It is committed only when its first new-tap word f_j also
belongs to the burst (f_j <= e). Otherwise it is dropped: its taps are never
broadcast and its P is discarded. The engine takes the results at the end of
cycle f_j, when the controller has seen every word before f_j, so the rule
needs no look-ahead.

The update loop of update j runs from the regressor window at the lane pins
(cycle b_j + 2) to the error of word f_j at the lane pins (cycle f_j + 10), so
it takes D + 8 = 110 cycles (limit 128). Update j completes inside the
preamble when f_j + 8 < ``PREAMBLE_LEN``, which holds for j = 0 to 15 at the
default length, with 2,048 - (1,920 + 8) = 120 cycles of margin after the
sixteenth. The engine's budget, counted from the regressor window at the lane
pins, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pu on two complex MACs (18 launch cycles) and u^H Pu (three launches),
       MAC latency 4, to the start of the reciprocal
     - 27
   * - Reciprocal, 22 quotient bits and a cycle of set-up
     - 23
   * - Gain, taps and P update with the 1/lambda scaling fed back through
       the MACs
     - 38
   * - Spare, results held for the commit
     - 12
   * - Broadcast, two register stages to the lane pins
     - 2
   * - Lane latency to the error of word f_j
     - 8
   * - Total
     - 110

The engine commits at the fixed cycle above whatever its internal timing, so
that the reference model reproduces every output bit.

With two taps (N = 4), I = 96 and D = 78, with 10 P entries in the context.

Context memory
--------------

Each of the 256 ONUs has one 1,408-bit context word, held at the same address
in eleven 256x128 single-port SRAMs (``fakeram_256x128`` behind the wrapper
``tarn_sram``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits of the context word
     - Contents
   * - 0 to 7
     - 1,023:0 (SRAM s holds bits 128s+127 to 128s)
     - P entries e = 0 to 20 in bits 48e+47 to 48e (real part in the low 24),
       in the order (0,0), (0,1) ... (0,5), (1,1) ... (5,5); bits 1,023 to
       1,008 hold the ONU's stored-burst count
   * - 8 to 10
     - 1,407:1,024
     - taps as on ``tap_data``

``tap_data`` holds tap t (0 to 11) in bits 32t+31 to 32t, real part in the low
16 bits. Taps 0 to 5 are w_X[0..5], taps 6 to 11 are w_Y[0..5].

SRAM contents are unknown after power-up. A valid bit for each ONU, cleared by
the ``dsp_clk`` reset and set by a store, marks the words that have been
written. A load of an ONU whose bit is clear uses the default context.

The default context has P = ``DELTA`` x I (the diagonal real parts equal
``DELTA``, every other part zero), taps w_X[1] = w_Y[4] = 16,384 + j0 and
every other tap zero, and a stored-burst count of zero. ``DELTA`` is taken
as a positive diagonal from 0x000001 to 0x7FFFFF, and a value with bit 23 set
is outside the specification. After a ``dsp_clk``
reset the lanes hold the default taps and the engine the default P, with the
reset values of the configuration registers.

The SRAM inputs (address, write data, write and chip enables) come from
registers clocked on the falling edge of ``dsp_clk`` beside the SRAM pins,
which gives the SRAM's 50 ps hold half a cycle. Read data is taken into rising
edge registers in the cycle after the read. Every chip enable is held low
while ``scan_mode`` is high.

Burst sequencing
----------------

Burst-time counter
^^^^^^^^^^^^^^^^^^

A 32-bit counter on ``dsp_clk`` counts every cycle and wraps. The ``dsp_clk``
reset clears it: it holds 0 in cycle c + 4, where c is the first cycle in
which ``dsp_rst_n`` is high at the pin, and counts from there. An alignment packet (type 3) carries the time T that the MAC
wants the counter to hold when the packet's last beat is accepted. Alignment
has a crossing of its own, bypasses the descriptor and configuration queues,
and is exempt from the shadow rule: in the cycle in which the value leaves its
synchronizer the counter is loaded with T + 6, where 6 compensates the
nominal crossing time. The counter then lies within 3 cycles of the MAC's
time. A burst start in the cycle of the load is matched against the counter's
value before the load. Descriptor windows must be wider than this uncertainty.
A descriptor that follows an alignment packet on the stream is classified on
the aligned counter.

Descriptors
^^^^^^^^^^^

A descriptor (type 1) gives an ONU number, a window start W and a window
length V. Its window holds the counter value c when (c - W) mod 2^32 <= V.
Descriptors cross to ``dsp_clk`` through an 8-entry asynchronous FIFO, and the
head is prefetched into a register. In every cycle the head is classified by
the counter value of that cycle, with d = (c - W) mod 2^32:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Action
   * - current
     - d <= V
     - held; matched by a burst start in this cycle
   * - expired
     - V < d < 2^31
     - discarded and counted as a missed grant
   * - too far ahead
     - d >= 2^31 and 2^32 - d > 2^24
     - discarded and counted as a missed grant
   * - waiting
     - otherwise
     - held

At most one descriptor is discarded each cycle. A descriptor in the FIFO is
at the head in the cycle after the head is matched or discarded. A window
more than 2^24 cycles (15.8 ms) ahead cannot be a grant of this frame, so it
is discarded rather than left to block the queue, for instance after a
``dsp_clk`` reset has cleared the counter.

The queue holds nine descriptors, eight in the FIFO and one in the head
register. A descriptor that arrives while nine are held is dropped on the
``mac_clk`` side and counted, and the count travels in the next report that
leaves. Whether a descriptor that arrives within 4 ``mac_clk`` cycles of a
departure from the FIFO is taken is free. The stream input never stalls for a
full queue.

Matching
^^^^^^^^

A burst starts at a word with ``smp_valid`` and ``smp_burst_start`` high while
no burst is open, from cycle c + 10 on, where c is the first cycle in which
``dsp_rst_n`` is high at the pin (two synchronizer cycles and eight more). A start while a burst is open is ignored. The burst ends at the
first later word with ``smp_burst_end`` high, and a start word with
``smp_burst_end`` high is a burst of one word. Inside a burst every cycle
carries a word, and ``smp_valid`` must stay high. Outside a burst the words
are not processed and ``sym_valid`` stays low.

If the head descriptor is current in the cycle of the burst start, the burst
belongs to its ONU and the descriptor is removed. Otherwise the burst is
unannounced: it runs on the default context, is never stored, and its report
says so. Queue order alone never pairs a burst with an ONU.

Load and store
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cycle
     - Load of a burst that starts in cycle 0
   * - 0
     - start word at the sample port, descriptor matched
   * - 1
     - SRAM read at the edge that ends the cycle
   * - 2
     - read data taken into the context register
   * - 3
     - P into the engine, taps into the first broadcast stage
   * - 4
     - taps in the second broadcast stage
   * - 5
     - taps at every lane's pins with ``tap_load``; word 3 is the first
       filtered with them

Context load therefore takes 5 cycles from the burst-start marker at the port
to the loaded taps active at every lane (limit 8). Words 0 to 2 of every burst
are filtered with the taps that the lanes held before.

At the burst-end word e, the store writes the committed P and taps and the
stored-burst count plus one (saturating at 65,535) at the edge that ends cycle
e + 1, and sets the ONU's valid bit. A burst is stored only when it was
matched and is at least 16 words long (e >= 15), which also ensures that its
own load finished before. A shorter burst is a runt and is not stored. A load
that has begun completes even if its burst has already ended.

A new burst may start in cycle e + 1. Its read comes one cycle after the
store, so a burst of the same ONU reads the word just written.

Configuration
^^^^^^^^^^^^^

Configuration packets (type 2) write shadow registers on ``dsp_clk``. At every
accepted burst start the shadow values become the active ones for that burst,
so a setting never changes inside a burst. A packet that arrives during a
burst takes effect at the next burst start. The shadow and active registers
are in the interface description.

Reports
^^^^^^^

One report leaves on the error stream for each burst, four 32-bit beats, built
at cycle e + 1 and queued in a 4-entry report FIFO. When the FIFO is full the
report is dropped and counted, and the count (saturating at 255) travels in
the next report that is queued, and is then cleared. Five reports can wait
while ``m_axis_tready`` is low: four in the FIFO and the one leaving, which
is the one whose first beat is on ``m_axis``. The missed-grant count
works alike, and a grant missed in or before cycle e of a burst counts in its
report. The error energy is the sum, over the burst's committed updates,
of eXI^2 + eXQ^2 + eYI^2 + eYQ^2 of the error that each update used.

A report's first beat is on ``m_axis`` within 4 ``mac_clk`` cycles of the
latest of its write in cycle e + 2, the previous report's last beat, and the
fourth ``mac_clk`` edge after the later reset release. Whether a report
written within 3 ``dsp_clk`` cycles after a report's first beat becomes valid
on ``m_axis`` finds the room that report freed is free.

Bit 11 of beat 0 (clamped) is set when a committed update of the burst was
clamped (RLS update). Four flops form it. In the engine, on ``engine_clk``,
one takes in every cycle whether d lies inside both bounds of step 4, one
takes the divide step (the cycle in which the reciprocal starts), and the
update's clamp is written from the first in the cycle after the divide step.
The controller keeps the burst's flag on the ungated ``dsp_clk``. A commit
sets it when that update clamped, and every accepted burst start clears it.
The report FIFO takes the flag with the report in cycle e + 2, where the end
word was at the sample port in cycle e, and a later start clears the flag at
the end of that cycle at the earliest. A dropped update is never committed,
so it never sets the flag, and the next update writes the engine's clamp
again before its own commit. A burst with no committed update, such as a
runt, reports zero. An unannounced burst is treated as any other. The flag
leaves in order with its report. A report dropped for a full FIFO, or built
while ``mac_rst_n`` holds the FIFO in reset, loses its flag, which is not
carried into the next report.

None of the four flops has a reset. A ``dsp_rst_n`` that cuts a burst leaves
the flag as it was, and the next accepted start clears it before any report
is built. In shift mode the four flops are on the scan chains like every
other flop, so after a shift they hold whatever the chains left in them. The
``dsp_clk`` reset holds the engine's gate open and its schedule idle, so the
divide step's flop takes 0. The bounds flop is written in every cycle, and
the update's clamp in the cycle after the next divide step, before that
update can commit. The flag is defined again at the next accepted burst
start, before that burst's report. The report stage is shifted too, and only
the ``dsp_clk`` reset that must follow a shift (Modes and scan) keeps it from
building a report before that start.

Clocks, gating and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``dsp_clk``
     - south, middle
     - 941 ps
     - 28 / 8 ps
     - data path, engine, controller, SRAMs
   * - ``mac_clk``
     - north
     - 2,572 ps
     - 77 / 8 ps
     - stream receive and transmit, asynchronous to ``dsp_clk``
   * - ``scan_clk``
     - south
     - 10 ns
     - 100 / 8 ps
     - every flop in shift mode

The high time of ``dsp_clk`` at its pin must lie between 47.5% and 52.5% of
the period. A half-cycle path (into and out of the falling-edge SRAM
registers) can lose 24 ps to that, which the constraints add to the
uncertainty of rise-to-fall and fall-to-rise paths (52 ps setup, 32 ps hold).

A clock multiplexer at each clock root (``tarn_clock_mux``) selects
``scan_clk`` when ``scan_mode`` is high.

Regional gates
^^^^^^^^^^^^^^

Ten regional gates (``tarn_clock_gate``, the kit's integrated clock gate)
drive the eight lanes, the update engine and the context SRAMs. Each enable
comes from a flop beside its gate, clocked by the ungated ``dsp_clk``. The
gate latches the enable while the clock is low, so an enable that is high in
cycle k passes the rising edge that ends cycle k. The gate's test enable is
``scan_en``.

Cycles are counted as in the load and store table: the burst-start word is at
the sample port in cycle 0 and the burst-end word in cycle e. An enable rises
or falls at the edge named in the table and is high in the cycles between, so
a gate passes the edges that end cycles 2 to e + 10 for a lane, 2 to e + 2
(but at least 2 to 4) for the engine, and 1, 2 and e + 1 for the SRAMs.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Enable rises at the edge that ends cycle
     - Enable falls at the edge that ends cycle
     - Held
   * - ``u_lane_gate0`` to ``u_lane_gate7``
     - lane partition ``u_lane0`` to ``u_lane7``
     - 1 (first window at the lane's pins in cycle 2)
     - e + 10 (last symbol and error leave the lane)
     - open through the burst
   * - ``u_engine_gate``
     - update engine ``u_rls`` and the broadcast's tap words
     - 1
     - e + 2, or 4 for a burst of one or two words
     - open through the burst, between updates too
   * - ``u_sram_gate``
     - the eleven SRAMs and the context register
     - 0 (read at the edge that ends cycle 1)
     - 2 (read data taken into the context register)
     - closed inside the burst
   * -
     -
     - e (burst end)
     - e + 1 (store)
     -

The enables of all eight lanes are one register bit each, driven alike. The
SRAM gate passes the edge that ends cycle e + 1 at every burst end, also for
runts and unannounced bursts, which write nothing there. For bursts of one
or two words the SRAM gate's windows join and pass the edges that end cycles
1 and 2 only. When the next burst starts in cycle e + 1 the engine's gate
stays open, and a lane gate stays open while the next burst starts by cycle
e + 9. A start while a burst is open changes no enable.

The broadcast's two stages of tap words run on the engine's gated clock and
the load strobes on the ungated one. A context load passes the stages at the
edges that end cycles 3 and 4, and a commit in cycle f_j at the edges that
end cycles f_j and f_j + 1. The engine's gate therefore stays open to the
edge that ends cycle 4 even for a burst of one or two words, or the lanes
would take the previous broadcast's taps with ``tap_load`` in cycle 5.

Between bursts every gate is closed. While ``dsp_rst_n`` is low, and for 8
cycles after its synchronizer releases, every enable flop holds its gate open,
so that every reset stage inside a gated region sees the reset and its
release. With ``dsp_rst_n`` low at the pin from cycle a and high again from
cycle c, every enable is high from cycle a + 1 to cycle c + 10, and the first
burst may start in cycle c + 10.

Leaf gates
^^^^^^^^^^

Three more gates of the same wrapper clock the top's own registers that
would otherwise take the ungated clock between bursts while holding their
value, or a value that no output uses. Each passes every edge at which its
registers could take a value that an output uses, so they hold the same
values there as ungated registers would. Like the regional gates, each
enable is a flop on the ungated ``dsp_clk``, latched while the clock is low,
and each test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable flop, set from
     - Passes the edge that ends cycle t when
   * - ``u_window_gate``
     - windows, pilots and pilot history of ``u_front``
     - ``window_enable``: a start word at the sample pins (``smp_valid`` and
       ``smp_burst_start`` high), the word in the port register in a burst,
       or a reset holding the gates open (``hold_open``)
     - in cycle t - 1 the word at the sample pins was a start word, the word
       in the port register was in a burst, or ``hold_open`` was high
   * - ``u_store_gate``
     - the falling-edge write-data registers at the SRAMs, but for the store
       count
     - ``store_enable``: the engine gate's own input
     - the engine gate passes the same edge; the falling edge in cycle t + 1
       follows
   * - ``u_report_gate``
     - the words of the report FIFO, on ``dsp_clk`` (its pointers stay on the
       ungated clock)
     - ``report_enable``: the burst-end word in the port register
       (``word_last``)
     - the word in the port register in cycle t - 1 ended a burst

A word is in a burst in the port register only when it was a start word at
the pins or a burst was open, and its window is formed at the next edge. The
engine changes its P and taps only at the engine gate's edges, and the write
registers copy them at the next falling edge. ``store_enable`` equals the
engine gate's enable flop, held open through each reset, so the write
registers follow the engine then too. A report is written in cycle e + 2 of
a burst whose end word is in the port register in cycle e + 1, and in no
other cycle. No register behind a leaf gate has a reset.

The symbol registers of ``u_back`` stay on the ungated clock. Behind a gate
of their own, spread from the lanes' pins on both sides of the spine to the
symbol pins, their tree came out later than every other region in the trial
layouts (run record Release 1.2), and since the symbol registers are port
registers, that moved the mean arrival against which the sample port's input
budget counts.

The sample port register takes the whole word under the same condition, as
a data enable on its ungated clock, because a start word's marker arrives
with it. The lanes run through each reset and 8 cycles after it, and with
``hold_open`` in the condition they run on windows of known samples then, so
that ``sym_data`` is known from the reset on, as before.
Bits 223:168 (lanes 6 and 7) take every word, because lanes 0 and 1 of the
next word take their missing samples from the word before, whatever it
carried.

The windows therefore stop following the sample port two edges after a
burst's last word and resume with the next start word. The lanes still run
for 8 cycles after a burst end on windows that no longer change. Those
windows reach ``sym_data`` only while ``sym_valid`` is low, in cycles s + 5
to s + 11 of the next burst, and from cycle e + 13 on when the next burst
starts by cycle e + 9. ``sym_data`` still holds from cycle e + 13 to s + 4.
Its value outside valid words (interface, symbol port timing) is undefined,
and no other port changes in any cycle.

Resets
^^^^^^

``dsp_rst_n`` and ``mac_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Flops take a
synchronous reset from the synchronizer, pipelined by two stages to each
region, because the kit's scan flops have no reset pin. The lanes register
their ``rst_n`` pin once more. With ``dsp_rst_n`` low from cycle a, the top's
registers hold their reset values from cycle a + 3 and the lanes' from
a + 4.

A second synchronizer on each clock takes the two pins together and resets
the four queues (descriptors, configuration, alignment and reports) on both
sides. A reset of one clock reaches the other clock's logic only through a
synchronizer on that clock. The read side of each queue shows it empty from
the edge at which its own reset stage, the second flop after its
synchronizer, falls, one edge before its pointers are cleared, and the write
side shows it never full from the same edge of its own. Either pointer's
return to zero reaches the other side no earlier than that edge, so it is
never taken for a word, nor does it turn a word into a drop.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``dsp_rst_n``
     - 16 ``dsp_clk`` cycles
     - every ``dsp_clk`` register: lanes, engine, controller, counter,
       configuration, valid bits, report FIFO; the three crossings on both
       sides
   * - ``mac_rst_n``
     - 8 ``mac_clk`` cycles
     - the stream receiver and transmitter; the three crossings and the
       report FIFO on both sides

A reset of one domain alone:

* ``dsp_rst_n`` alone cuts any open burst (no store, no report), clears every
  stored context, and flushes queued descriptors, configuration, alignment and
  reports. The receiver on ``mac_clk`` keeps its packet state, so a packet
  that was cut by the low ``s_axis_tready`` continues after release and is
  read correctly. The counter restarts at 0, so the MAC must send an
  alignment packet before new descriptors.
* ``mac_rst_n`` alone clears the receiver and transmitter and flushes the
  crossings. The prefetched head descriptor is kept. Bursts continue on
  ``dsp_clk`` with their contexts and settings. Reports built while the report
  FIFO is held in reset are dropped and counted in the ``dsp_clk`` count of
  dropped reports, which this reset does not clear.

``mac_rst_n`` is the stream's own reset and drops ``s_axis_tready`` at once.
``dsp_rst_n`` alone reaches the ``mac_clk`` side only through the queues'
reset synchronizer on ``mac_clk``, so while ``mac_rst_n`` is high
``s_axis_tready`` changes only after ``mac_clk`` rising edges. It falls just
after the second ``mac_clk`` edge after the fall of ``dsp_rst_n`` (the third
where the fall comes within a flop's setup time before the first edge). Every
beat taken up to and at that edge is taken by the receiver and parsed. A
descriptor taken at the first of these edges still finds the queue as it
was, and is dropped and counted if it is full. The rest, and the
configuration and alignment that such beats carry, are flushed with the
queues and never counted as dropped. ``s_axis_tready`` stays low
until the synchronizers on ``mac_clk`` have released, and rises at most 5
``mac_clk`` edges after the later release.

With ``dsp_rst_n`` alone, a report whose ``m_axis_tvalid`` rises at or before
the second ``mac_clk`` edge after the fall (the third where the fall comes
within a flop's setup time before the first edge) is sent and completed.
Every report not yet started then is flushed, and nothing leaves on
``m_axis`` until a burst after the release ends. The count of descriptors dropped at the input is not cleared
by ``dsp_rst_n`` and goes into the next report that leaves.
``m_axis_tvalid`` is low while ``mac_rst_n`` is asserted.

Modes and scan
--------------

There are two modes. In ``func`` mode ``scan_mode`` and ``scan_en`` are low.
In ``shift`` mode both are high, ``scan_clk`` clocks every flop through the
root multiplexers, and the regional and leaf gates pass the clock through
their test enable. The shift-mode constraints hold the flops' scan-enable pins at 1 and
leave the gates' test enables free, so that the timer propagates
``scan_clk`` through every gate.

Each lane has 6 scan chains and the top 48, brought out one to one on
``scan_in`` and ``scan_out`` (96 of each). The top's own flops (about 16,000
at the first synthesis) need at least 32 chains of 500, and each clock region
rounds its share up. A chain holds at most 500 flops and
stays within one clock region (one regional or leaf gate, the ungated ``dsp_clk``
logic, or the ``mac_clk`` logic). Falling-edge flops come first in a chain,
nearest ``scan_in``, because a rising-edge flop that feeds a falling-edge one
would copy its bit in the same shift cycle. No chain ends on a synchronizer's
first stage.

Every flop holds shifted data after a shift, so both resets must be applied
before ``func`` mode is used again.

Floorplan and clock plan
------------------------

The plan estimated a lane of about 26,000 cells and a top of about 20,000 of
its own. The first synthesis with three taps corrected these sizes to 16,000
cells a lane and 63,000 for the top's own logic, each with a ceiling of twice
that (32,000 and 126,000). The design then holds about 218,000 routed logic
cells, near the planned 228,000.

The plan estimated a lane of about 110 by 52 um and a die of about 424 by
265 um. The first synthesis replaced those figures. The lane holds 2,524 um2
of cells with its scan flops, so at 60% utilization its core is 93.9 by
44.8 um and its outline 96.0 by 47.0 um. Four lanes and three 8.1 um channels
make a stack 4 x 47.0 + 3 x 8.1 = 212.2 um high. The spine holds two side
columns of 25 um and three SRAM pairs, each two SRAMs of 16.72 um and a
16 um pin channel, 200.5 um in all. The core is therefore 2 x 96.0 + 200.5 =
392.5 um wide, and the 1.6:1 outline gives a die of 396.6 by 247.9 um. The
floorplan scripts derive these sizes again from each synthesis. The outlines
are frozen with the RTL at 396.63 by 247.86 um for the top (at most
98,310 um2) and 96.0 by 47.0 um for the lane (at most 4,512 um2).

The lanes stand in two stacks of four on either side of the spine, rows
holding lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7 from north to south, each
with its pin edge against the spine. A lane's pins are on its west edge, so
the east stack is placed as drawn and the west stack is mirrored about the
vertical axis. The SRAMs stand upright in two rows of mirrored pairs, six in
the north row and five in the south, their pins facing common pin channels.

Insertion delay from the ``dsp_clk`` pin to every sink must lie in 470 to
560 ps at the slow corner with 5% OCV on the whole path. The late arrival
(1.05 x nominal) must stay under 560 ps and the early one (0.95 x nominal)
over 470 ps, so every nominal insertion lies between 495 and 533 ps, a window
of 38 ps around 514 ps.

.. list-table::
   :header-rows: 1

   * - Trunk segment (slow corner, planning)
     - ps
   * - Root multiplexer and pin buffer
     - 30
   * - Pin to die centre
     - 75
   * - Latency trim at the root
     - about 190
   * - Centre to the gates, equal length on every branch
     - 70
   * - Regional gate
     - 35
   * - Lane tree
     - 110
   * - Total
     - 510

The eight partition clock pins lie within 5 ps of each other (limit 20 ps),
the spread inside a lane tree is at most 25 ps, and the top's own branches are
trimmed to the same 514 ps. Latency sits in the common trim ahead of the
split, to keep OCV off the paths that sinks do not share.

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a logic fix after the base layers are
fixed can be made in metal alone. The spares are placed in clusters by a query
over the placed logic, once placement and its repairs of slew, load and setup
have added their buffers, and are then legalized with every other cell held.
At the top each spare keeps one site free on either side when it is
legalized, because a cluster stands on logic and its tie nets take a pin of
every spare input, which in pin-dense logic left the router a pin it could
not reach. They stand outside the scan chains. Every input of a spare is tied to a tie cell of its own
cluster and every output is left open. The gates and tie cells are marked
dont_touch, so that no repair resizes, moves into logic or removes them. The
flops are left free, because the tree builder stops on a dont_touch flop.

A fix must be able to add one gate to a path for at most a tenth of the
``dsp_clk`` period (94 ps) at the slow corner. A spare is then joined by two
wires, one from the logic and one back. An x1 RVT cell drives 6.4 ps per fF
at the slow corner, and signal wire carries 0.173 fF per um, so each um of
wire costs about 1.1 ps. Two wires of 25 um and the gate's own 20 ps come to
about 75 ps, which leaves room for the pins' load. The reach is therefore
25 um (Manhattan) from any logic cell to the nearest cluster. It holds for one
gate of each kind in a cluster; a fix that needs more of a kind takes them
from clusters further out, and is judged by the timing of its own paths. The clusters
stand on a square grid of the same pitch, which puts every point within
25 um of its square's centre. A square earns a cluster where it holds enough
cells (120 at the top, 100 in the lane), on the logic cell nearest the centre
of its logic, so that no cluster falls in a macro or a channel. A cell still
beyond 22 um of every cluster, such as a port buffer or a repeater between
regions, earns a cluster of its own, the fullest square first. The 3 um kept
from the reach allow for legalization, which spreads a cluster from its one
point, and for the buffers that later repairs add.

Synthesis names registers but not gates, so each gate takes the region of
most of its neighbours on nets of up to 16 pins, pass by pass from the
registers out. A cluster is named after the region with most cells in its
square. The regions are the front, back, broadcast, engine, controller,
context and the AXI4-Stream ports at the top, and the lane, whose filter and
slicer share its area.

The kinds follow each level's cell mix. Flops are 27% of the top's
synthesized cells and 13% of the lane's, and the full adders and XOR cells
of the lane's filter are a quarter of its cells. The kit has no multiplexer,
so AO22 with an inverter serves as one. HB1xp67 serves as a delay cell for
hold.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Top, each cluster
     - Lane, each cluster
   * - Rising-edge flop, no reset
     - DFFHQNx1
     - 2
     - 2
   * - Falling-edge flop
     - DFFLQNx1
     - 1
     - 0
   * - Flop with asynchronous set and reset
     - DFFASRHQNx1
     - 1
     - 0
   * - Inverter
     - INVx1
     - 2
     - 2
   * - Buffer
     - BUFx2
     - 1
     - 1
   * - Delay cell
     - HB1xp67
     - 1
     - 1
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 1 each
     - 1 each
   * - AND-OR, OR-AND
     - AO21x1, AO22x1, OA21x2
     - 1 each
     - 1 each
   * - XOR
     - XOR2x2
     - 1
     - 2
   * - Tie low, tie high
     - TIELOx1, TIEHIx1
     - 1 each
     - 1 each
   * - Cells in a cluster
     -
     - 16
     - 15

Every spare is an RVT cell. The lane has only rising-edge flops without reset,
so its clusters carry no other flop. On the first placements of release 1.3 the
query gave 135 clusters at the top (2,160 cells, 3.4% of its 62,954
synthesized cells) and 15 in the lane (225 cells, 1.4% of its 16,080). The synthesized
cell figures leave the spares out, and ``make cell-figures`` counts them
apart, by level and kind, with the largest distance from a logic cell to its
nearest cluster and to its nearest spare flop.

The placed design is held to this plan by the floorplan checks of both levels
and by ``make cell-figures``. Every cluster must hold the kinds and counts
above, every spare input must lie on a tie net of its own cluster and no
spare output on a net, no spare may sit on a scan chain, and the spares must
be at least 1% of the level's synthesized cells. Legalization spreads each
cluster from its one point and so moves its centroid, by at most 1.01 um at
the top and 0.37 um in the lane on the first placements of release 1.3, and
up to 23 um where spares went in before the setup repair and were legalized
with it. Every logic cell must therefore lie within 28 um (Manhattan) of a
cluster's centroid after placement, which is what is judged; the moves are
shown. The tree and later repairs add buffers anywhere, so the reach of the
final layout is shown and not judged. A spare is in use once an output drives a net or an
input lies on a net other than its cluster's ties.

A spare flop's clock pin is tied low in the base, so the trees and their
balance never see it. A fix that uses one joins its clock pin to the leaf net
of the clock tree that already clocks the registers it serves, the nearest
such leaf. A leaf buffer drives some tens of flops, so one more clock pin
(about 0.5 fF) moves that leaf's arrival by well under a picosecond, inside
the 4 ps that the leaf balance keeps from each edge of the 470 to 560 ps
window. The trunk report of the fixed layout lists the joined flops with
every other sink.
