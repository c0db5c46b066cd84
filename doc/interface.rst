Tarn-EQ interface
=================

This is what is seen at the ports of ``tarn_eq`` and ``tarn_lane`` and in the
configuration registers. Cycle numbers, formats and rules that it uses are
those of the Tarn-EQ specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - south, middle
     - 1,062.5 MHz data path clock
   * - ``mac_clk``
     - in
     - 1
     -
     - north
     - 388.8 MHz stream clock, asynchronous to ``dsp_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 100 MHz shift clock
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - south
     - ``dsp_clk`` domain reset, active low
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - north
     - ``mac_clk`` domain reset, active low
   * - ``smp_data``
     - in
     - 224
     - ``dsp_clk``
     - west
     - eight samples of 28 bits, lane i in bits 28i+27:28i
   * - ``smp_valid``
     - in
     - 1
     - ``dsp_clk``
     - west
     - word valid; qualifies ``smp_burst_start``
   * - ``smp_burst_start``
     - in
     - 1
     - ``dsp_clk``
     - west
     - first word of a burst
   * - ``smp_burst_end``
     - in
     - 1
     - ``dsp_clk``
     - west
     - last word of a burst
   * - ``sym_data``
     - out
     - 256
     - ``dsp_clk``
     - east
     - eight symbols of 32 bits, lane i in bits 32i+31:32i
   * - ``sym_valid``
     - out
     - 1
     - ``dsp_clk``
     - east
     - symbol word of a burst
   * - ``sym_burst_start``
     - out
     - 1
     - ``dsp_clk``
     - east
     - first symbol word of a burst
   * - ``sym_burst_end``
     - out
     - 1
     - ``dsp_clk``
     - east
     - last symbol word of a burst
   * - ``s_axis_tdata``
     - in
     - 64
     - ``mac_clk``
     - north
     - packets from the MAC
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``mac_clk``
     - north
     - ignored (every beat is taken as full)
   * - ``s_axis_tlast``
     - in
     - 1
     - ``mac_clk``
     - north
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``mac_clk``
     - north
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``mac_clk``
     - north
     - low in reset, and for at most 8 ``mac_clk`` cycles while the
       configuration or alignment crossing is busy; ``mac_rst_n`` drops it at
       once, ``dsp_rst_n`` just after the second ``mac_clk`` edge after its fall
       (specification, Resets)
   * - ``m_axis_tdata``
     - out
     - 32
     - ``mac_clk``
     - north
     - report beats
   * - ``m_axis_tlast``
     - out
     - 1
     - ``mac_clk``
     - north
     - last beat of a report
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``mac_clk``
     - north
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``mac_clk``
     - north
     -
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` at every root, holds SRAM chip enables low
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - shift enable, and test enable of the regional and leaf gates
   * - ``scan_in``
     - in
     - 96
     - ``scan_clk``
     - south
     - chain inputs; bits 6i+5:6i go to lane i, bits 95:48 to the top
   * - ``scan_out``
     - out
     - 96
     - ``scan_clk``
     - south
     - chain outputs, numbered as ``scan_in``

A symbol of 32 bits holds the X output in bits 15:0 (XI in 7:0, XQ in 15:8)
and the Y output in bits 31:16 (YI in 23:16, YQ in 31:24).

Symbol port timing
^^^^^^^^^^^^^^^^^^

Word k of a burst leaves on ``sym_data`` in cycle k + 12, with ``sym_valid``
high. ``sym_burst_start`` is high with word 0 and ``sym_burst_end`` with the
burst-end word. ``sym_valid`` is low in every other cycle. The port sustains
eight symbols a cycle for the whole burst and has no backpressure.

Between two bursts with no reset in between, the lanes' clocks stop, so
``sym_data`` holds still from cycle e + 13 of the earlier burst (e its end
word) to cycle s + 4, where s is the cycle of the next burst's start word at
the sample port. Its value there is otherwise undefined.

Partition ports
---------------

Every ``tarn_lane`` pin is registered inside the lane, and every output is
driven from a flop. All pins lie on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``dsp_clk``
     - in
     - 1
     - the lane's gated clock (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``win_data``
     - in
     - 84
     - window {s(n-2), s(n-1), s(n)}
   * - ``win_pilot``
     - in
     - 4
     - pilot bits for XI, XQ, YI, YQ in bits 0 to 3 (1 stands for -32)
   * - ``win_valid``
     - in
     - 1
     - window belongs to a burst
   * - ``win_burst_start``
     - in
     - 1
     - first window of a burst
   * - ``win_burst_end``
     - in
     - 1
     - last window of a burst
   * - ``win_preamble``
     - in
     - 1
     - window is in the preamble (error against the pilot)
   * - ``tap_data``
     - in
     - 384
     - twelve taps, tap t in bits 32t+31:32t
   * - ``tap_load``
     - in
     - 1
     - take ``tap_data``; windows at the pins in this cycle and later use it
   * - ``sym_data``
     - out
     - 32
     - symbol, as at the top
   * - ``sym_valid``, ``sym_burst_start``, ``sym_burst_end``
     - out
     - 1 each
     - the window's flags, 8 cycles later
   * - ``upd_error``
     - out
     - 48
     - error eXI, eXQ, eYI, eYQ in bits 11:0, 23:12, 35:24, 47:36
   * - ``upd_valid``
     - out
     - 1
     - error belongs to a burst window
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - the lane's chains

The outputs for a window at the pins in cycle c are at the output pins in
cycle c + 8. After a reset the lane holds the default taps.

Stream input packets
--------------------

A packet is one or more beats up to the beat with ``s_axis_tlast``. Its first
beat is the header, which holds the whole packet. Further beats are accepted
and ignored. A descriptor or configuration packet acts at its header, an
alignment at its last beat. Bits 7:0 of the header give the type, and a
packet of any other type is accepted and ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Bits 15:8
     - Bits 31:16
     - Bits 63:32
   * - 1
     - descriptor
     - ONU number
     - window length V
     - window start W
   * - 2
     - configuration
     - register address
     - zero
     - value, low bits used
   * - 3
     - alignment
     - zero
     - zero
     - time T

``s_axis_tready`` never falls for a full queue. A descriptor that finds its
FIFO full is dropped and counted. A configuration packet that finds the
configuration or alignment crossing busy waits, holding ``s_axis_tready`` low, for at most
8 ``mac_clk`` cycles.

While ``mac_rst_n`` is high, ``s_axis_tready`` changes only after ``mac_clk``
rising edges, so a beat that the MAC sees taken is taken by the receiver,
also when ``dsp_rst_n`` falls (specification, Resets).

Configuration registers
-----------------------

Each register has a shadow written by configuration packets and an active
copy that takes the shadow at every accepted burst start. Both take the reset
value on a ``dsp_clk`` reset. A write to another address is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Function
   * - 0
     - ``LAMBDA``
     - 16
     - 0xFC00 (0.984375)
     - forgetting factor; values under 0x8000 are outside the specification
   * - 1
     - ``LAMBDA_INV``
     - 18
     - 0x10410
     - 1/lambda, to be written as round(2^32 / ``LAMBDA``)
   * - 2
     - ``DELTA``
     - 24
     - 0x100000 (1.0)
     - diagonal of P in the default context, 0x000001 to 0x7FFFFF; a value
       with bit 23 set is outside the specification
   * - 3
     - ``PREAMBLE_LEN``
     - 16
     - 2,048
     - preamble length in words

Report packets
--------------

Each burst gives one report of four beats on ``m_axis``, ``m_axis_tlast`` on
the fourth.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - ONU number (0 for an unannounced burst)
   * - 0
     - 8
     - matched to a descriptor
   * - 0
     - 9
     - stored
   * - 0
     - 10
     - runt (shorter than 16 words)
   * - 0
     - 11
     - clamped: a committed update of the burst had its denominator clamped
   * - 0
     - 23:16
     - missed grants since the previous queued report, saturating at 255
   * - 0
     - 31:24
     - reports dropped since the previous queued report, saturating at 255
   * - 1
     - 15:0
     - committed updates in the burst, saturating at 65,535
   * - 1
     - 31:16
     - burst length in words, saturating at 65,535
   * - 2
     - 31:0
     - error energy, saturating at 2^32 - 1
   * - 3
     - 15:0
     - the ONU's stored-burst count after the burst (as loaded when not stored)
   * - 3
     - 23:16
     - descriptors dropped at the input since the previous report left,
       saturating at 255

Unlisted bits are zero. A report is built in cycle e + 1 of its burst and
leaves after every earlier report. ``m_axis_tvalid`` stays high, and the beat
unchanged, until ``m_axis_tready`` takes it. When ``dsp_rst_n`` falls alone,
a report whose ``m_axis_tvalid`` rises at or before the second ``mac_clk``
edge after the fall (the third where the fall comes within a flop's setup
time before the first edge) is completed, and no other leaves until a burst
after the release ends (specification, Resets).

Bit 11 of beat 0 is set when at least one committed update of the burst
clamped its denominator d at either bound, that is when d before the clamp
lay under 2^19 or over 2^24 - 1 (specification, RLS update). A d exactly
equal to a bound is not clamped. A dropped update never sets the bit, and the
bit covers only its own burst.

A descriptor dropped at the input counts in the first report whose
``m_axis_tvalid`` rises at least 2 ``mac_clk`` edges after the edge that took
the descriptor's header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Store of a burst and load of the next, same ONU, next start in cycle
       e + 1
     - the store is written at the end of cycle e + 1 and the load reads at
       the end of cycle e + 2, so the new burst gets the stored context
   * - Back-to-back bursts of different ONUs
     - as above, each ONU's own word
   * - Burst start while the head descriptor is waiting, or with no
       descriptor
     - unannounced burst: default context, not stored, reported with
       matched = 0
   * - Head descriptor expires in the cycle of a burst start
     - the burst is unannounced; the descriptor is discarded and counted
   * - Two descriptors whose windows both hold the counter
     - the one ahead in the queue takes the burst; the other stays until it
       matches a later burst or expires
   * - Descriptor accepted less than 16 ``mac_clk`` cycles before its window
       opens
     - whether it reaches the head in time is free; either outcome is correct
   * - Configuration packet during a burst
     - takes effect at the next burst start
   * - Configuration packet and burst start close together
     - a write whose shadow update comes in the cycle of the burst start or
       earlier takes effect for that burst; which cycle the crossing gives is
       free within 7 ``dsp_clk`` cycles of the ``mac_clk`` edge that takes
       the header
   * - Alignment and burst start in the same cycle
     - the start is matched against the counter before the load
   * - Report FIFO full when a burst ends
     - the report is dropped and counted in the next queued report
   * - Descriptor FIFO full when a descriptor arrives
     - the descriptor is dropped and counted in the next report that leaves
   * - Burst start before cycle c + 10, where ``dsp_rst_n`` is first high at
       the pin in cycle c
     - ignored, as are the burst's words
   * - ``dsp_rst_n`` during a burst
     - the burst is cut, not stored and not reported
   * - ``dsp_rst_n`` during a stream packet or report
     - ``s_axis_tready`` falls just after the second ``mac_clk`` edge after
       the fall, and every beat taken until then is parsed; the packet continues after release; a report
       whose ``m_axis_tvalid`` rises at or before that edge is completed,
       clamped bit included, and every later one is flushed
       (specification, Resets)
   * - ``mac_rst_n`` during a stream packet or report
     - both are cut; the MAC is in reset too
   * - Update that clamps and is then dropped (its first new-tap word lies
       after the burst end)
     - the clamped bit is not set by it; the bit follows the committed
       updates only
   * - First update of a burst after a burst whose last update clamped and
       was dropped
     - the bit is set only if this burst's own committed updates clamp
   * - Runt, or any burst with no committed update
     - clamped bit 0
   * - Unannounced burst
     - the clamped bit follows its updates on the default context, as for a
       matched burst
   * - ``dsp_rst_n`` during a burst whose updates had clamped
     - no report; the next burst's report gives only its own updates
   * - Report dropped because the report FIFO is full, or because
       ``mac_rst_n`` holds it in reset
     - the clamped bit is lost with its report; unlike the dropped and
       missed counts it is not carried into the next report
   * - Scan shift
     - the clamped flag's four flops are on the chains and have no reset, so
       they hold chain values after a shift; the ``dsp_clk`` reset that must
       follow the shift clears the report stage, every burst that starts
       after that reset clears the flag at its start, and its report is
       correct (specification, Reports)
