Tarn-EQ integration notes
=========================

``tarn_eq`` is delivered as a hard block of 396.63 by 247.86 um in ASAP7, and
the OLT DSP's top level places four of them, one per PON port. Each block holds
eight instances (``u_lane0`` to ``u_lane7``) of the hardened lane ``tarn_lane``
and eleven ``fakeram_256x128`` SRAMs. Its function is given in the Tarn-EQ
specification and its ports, packets and registers in the Tarn-EQ interface.

Both levels carry spare cells for logic fixes in metal (Tarn-EQ
specification, Spare cells). The figures below come from the layouts of
release 1.4 (run record Release 1.4, second cut), which both give SIGNOFF
PASS in the sign-off command's release runs, in both modes at SS, TT and FF.
The items that stay open are listed under Open items. Each figure below is
given with the run that produced it, from ``make signoff`` of the second cut
unless stated otherwise. Where a
section names a run of release 1.2 (the model corrections, the view checks'
margins, the pin map's coordinates and the shift models), its figures were
not written out again for release 1.4, whose ``make handoff-check`` passed
the same checks on the final top. The pins and the outline are frozen, so the
pin map stands. The figures will change when either layout is replaced.

Views
-----

``make handoff`` writes the views to ``build/handoff/`` from the final
databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``tarn_eq.gds``
     - the top's layout merged with the lane's GDS and the platform's SRAM
       layout as the platform provides it
   * - Abstract
     - ``tarn_eq.lef``
     - outline, signal pins on their edges and layers, ``VDD`` and ``VSS`` on
       M8 and M9, obstructions on M1 to M7
   * - Timing models, func mode
     - ``tarn_eq_slow.lib``, ``tarn_eq_typical.lib``, ``tarn_eq_fast.lib``
     - one model a corner, with the clock latencies to the port registers
   * - Timing models, shift mode
     - ``tarn_eq_shift_slow.lib``, ``tarn_eq_shift_typical.lib``,
       ``tarn_eq_shift_fast.lib``
     - one model a corner, with the ``scan_clk`` arcs of the chains and
       ``scan_en`` and the ``scan_clk`` latency to the chain ends (see Scan)
   * - Netlist
     - ``tarn_eq.v``
     - hierarchical netlist with the module ``tarn_lane`` and its eight
       instances
   * - Parasitics
     - SPEF of the top and SPEF of the lane, one of each per corner
     - the lane's SPEF is read once per lane instance
   * - Constraints
     - ``tarn_eq.func.sdc``, ``tarn_eq.shift.sdc``
     - the two sign-off modes, each standing alone

The platform provides no layout for ``fakeram_256x128``. In the flow's final
GDS the eleven SRAM places refer to a cell of that name that the file does not
define, so the parent's merge must supply the SRAM's layout.

Corners
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Corner
     - Timing model, func
     - Timing model, shift
     - Kit libraries
     - SRAM
   * - SS
     - ``tarn_eq_slow.lib``
     - ``tarn_eq_shift_slow.lib``
     - ASAP7 SS
     - typical view, derated
   * - TT
     - ``tarn_eq_typical.lib``
     - ``tarn_eq_shift_typical.lib``
     - ASAP7 TT
     - typical view, derated
   * - FF
     - ``tarn_eq_fast.lib``
     - ``tarn_eq_shift_fast.lib``
     - ASAP7 FF
     - typical view, derated

Each model is written in a timing session that loads that corner alone,
because a model written with several corners loaded takes the slow corner's
clock-to-output. The func models are written from ``tarn_eq.func.sdc`` and
the shift models from ``tarn_eq.shift.sdc``, both as delivered. Each model's
library carries the name of its file, ``tarn_eq_slow`` for func mode at SS and
``tarn_eq_shift_slow`` for shift mode at SS, and a comment at the head of the
file names its mode. The SRAM derating is described under Estimates.

Flat analysis
^^^^^^^^^^^^^

For flat timing at the parent, the netlist is linked with the kit's libraries
and the SRAM model of the corner, and the parasitics are read per level::

   read_verilog tarn_eq.v
   link_design tarn_eq
   read_spef tarn_eq_SS.spef
   foreach lane {0 1 2 3 4 5 6 7} {
     read_spef -path u_lane$lane tarn_lane_SS.spef
   }
   set ::tarn_eq_corner SS
   read_sdc tarn_eq.func.sdc

At the parent each block instance is read with its name in the path::

   read_spef -path u_eq0 tarn_eq_SS.spef
   foreach lane {0 1 2 3 4 5 6 7} {
     read_spef -path u_eq0/u_lane$lane tarn_lane_SS.spef
   }

The kit has one set of extraction rules, so the three corners' SPEF files
hold the same wires. They come from the layout tool's extraction, which leaves
out the via resistances that the sign-off extraction adds.

Constraints
^^^^^^^^^^^

The delivered constraints stand alone. The project's constraints take the
reference of each port budget (the mean clock arrival at the port registers)
from the layout when they are read. In the delivered files that reference is
written as a number, the early and late arrival at the port register nearest
the mean, one pair for each corner, with the register, the mean and the corner
in a comment beside it. The reader sets ``::tarn_eq_corner`` to ``SS``,
``TT`` or ``FF`` before reading a file, which stops with an error otherwise.
The budgets are under Port budgets.

A budget written as a number loses the credit for the clock path that the
launching register shares with the reference register, which a timer that
removes common path pessimism gives the project's constraints. The delivered
files are therefore stricter on outputs: by up to 20.3 ps in func mode and
58.5 ps on ``scan_out`` in shift mode at SS, in the views check of the second
release 1.2 run of ``make signoff``. Inputs and every clock's worst slack
agree.

The timing models carry the 5% OCV derates in their setup and hold checks,
and nominal delays in their other arcs, so the parent's own cell derates
apply once.

Flat timing lets the late delay of an input wire grow with the input slew,
from ln 2 times its Elmore delay for a step to the full Elmore delay for a
slow edge. The layout tool's model writer keeps the step value at every slew
of its setup tables, which leaves the uncorrected models optimistic in setup
by up to 4.66 ps at ``smp_data[20]`` in func mode and 13.44 ps at
``scan_in[60]`` in shift mode, at input slews of 80 ps and more (the largest
corrections of the release 1.2 models, both at FF, written by ``make
handoff`` in the second release 1.2 run of ``make signoff``). Each model
session therefore measures this growth, with the constraints' derates, at the
data slews of every budgeted input's setup tables, and
``scripts/handoff_wire_growth.py`` adds it to that input's rise and fall
setup tables. Hold tables stay as written, because the early delay of a wire
takes the step value in flat timing as in the model.
Between the tables' index points the linear interpolation still leaves up to
about 1 ps either way. At 60 ps of input slew, which lies between two index
points, the models' setup slack is up to 1.08 ps above flat timing and their
hold slack up to 0.98 ps below it, both at ``smp_data[219]`` at SS (``make -f
mk/handoff.mk handoff-check-lib HANDOFF_CHECK_SLEW=60`` in the clone of the
second release 1.2 run, after its ``make handoff``, all six models passing;
1.00 and 0.83 ps on the first cut's layout, 0.95 and 0.68 ps in release 1.1).
Setup tables of inputs without a budget (``dsp_rst_n``,
``mac_rst_n`` and, in the func models, ``scan_in``) are left as written.

View checks
^^^^^^^^^^^

``make handoff-check`` checks each view against the layout it came from:

* Each corner's func model against flat timing of the layout at that corner
  in func mode, at the ``smp_*`` and ``s_axis_*`` inputs, at the ``sym_*`` and
  ``m_axis_*`` outputs, and in the clock latencies to the port registers, at
  20 ps input slew and 5 fF load, and again at 80 ps input slew, where the
  late delay of a long input wire has grown to its full value.
* Each corner's shift model the same way in shift mode, at the ``scan_in`` and
  ``scan_en`` inputs, at the ``scan_out`` outputs, and in the ``scan_clk``
  latency to the 192 chain ends, which flat timing traces into the lanes.
* The name of each model's library, which must be that of its file.
* The LEF, read back, against the final DEF.
* Each mode's SDC, read on the delivered netlist, which must match all the
  objects it names and give the slacks of the sign-off constraints with the
  common path credit off (see Constraints).

The tolerances of the model check, the same in both modes, are 2 ps either
way for setup, hold and the clock latencies, a quarter of the smallest clock
uncertainty (8 ps). The layout tool writes clock-to-output arcs wider than
flat timing, always on the safe side (latest later, earliest earlier), by an
amount that grows with the path, up to 28.47 ps at ``m_axis_tdata[19]`` at SS.
Those arcs may therefore be up to 30 ps pessimistic, about 3% of the
``dsp_clk`` period, and at most 2 ps optimistic.

.. list-table::
   :header-rows: 1

   * - Func model minus flat timing (ps), input slew 20 / 80 ps
     - SS
     - TT
     - FF
     - Allowed
   * - setup
     - -0.04 to +0.01 / -0.02 to +0.01
     - -0.01 to +0.01 / -0.01 to +0.02
     - -0.01 to +0.01 / -0.01 to +0.01
     - -2 to +2
   * - hold
     - -0.01 to +0.01 / -0.01 to +0.01
     - -0.01 to +0.01 / -0.02 to +0.01
     - -0.01 to +0.01 / -0.01 to +0.01
     - -2 to +2
   * - latest clock-to-output
     - -0.66 to +28.45 / -0.63 to +28.47
     - -0.38 to +19.72 / -0.03 to +20.04
     - -0.29 to +15.11 / -0.30 to +15.11
     - -2 to +30
   * - earliest clock-to-output
     - -18.08 to -0.06 / -18.06 to -0.04
     - -12.34 to 0.00 / -12.34 to 0.00
     - -9.60 to 0.00 / -9.60 to 0.00
     - -30 to +2
   * - clock latencies
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - -2 to +2

.. list-table::
   :header-rows: 1

   * - Shift model minus flat timing (ps), input slew 20 / 80 ps
     - SS
     - TT
     - FF
     - Allowed
   * - setup
     - -0.01 to +0.01 / -0.01 to +0.01
     - -0.01 to +0.01 / -0.01 to +0.01
     - -0.01 to +0.01 / -0.01 to +0.01
     - -2 to +2
   * - hold
     - 0.00 to +0.01 / 0.00 to +0.01
     - -0.01 to +0.01 / 0.00 to 0.00
     - 0.00 to +0.01 / 0.00 to +0.01
     - -2 to +2
   * - latest clock-to-output
     - -0.67 to +0.82 / -0.72 to +0.77
     - -0.68 to +0.57 / -0.25 to +1.00
     - -0.30 to +0.67 / -0.30 to +0.67
     - -2 to +30
   * - earliest clock-to-output
     - -0.86 to -0.07 / -1.25 to -0.12
     - -0.97 to -0.34 / -0.60 to 0.00
     - -0.44 to +0.01 / -0.68 to +0.01
     - -30 to +2
   * - ``scan_clk`` latency
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - -2 to +2

Source: ``make handoff-check`` in the second release 1.2 run of ``make
signoff`` (commit 447387c), over 294 budgeted func ports, and over the 96
``scan_in`` ports and ``scan_en`` (setup and hold) and the 96 ``scan_out``
ports in shift mode. In the func models the widest latest clock-to-output
arcs are those of ``m_axis_tdata[19]`` at every corner. The widest earliest
ones are those of ``m_axis_tdata[19]`` at TT and FF and of ``m_axis_tlast``
at SS. In release 1.1, before the input wires' growth was added to the setup
tables, the same check gave up to +1.86 ps of setup at ``smp_data[219]`` and
+1.98 ps at ``scan_in[61]`` at 20 ps, and the uncorrected slow func model
failed at 80 ps by +2.51 ps at ``smp_data[219]``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Relation
   * - ``dsp_clk``
     - south edge, middle
     - 941 ps (1,062.5 MHz)
     - 28 / 8 ps
     - synchronous with the DSP on both sides
   * - ``mac_clk``
     - north edge
     - 2,572 ps (388.8 MHz)
     - 77 / 8 ps
     - asynchronous to ``dsp_clk``
   * - ``scan_clk``
     - south edge
     - 10 ns (100 MHz)
     - 100 / 8 ps
     - shift and capture only

A multiplexer at each clock root selects ``scan_clk`` in place of ``dsp_clk``
and ``mac_clk`` while ``scan_mode`` is high.

dsp_clk
^^^^^^^

The high time of ``dsp_clk`` at the pin must lie between 47.5% and 52.5% of
the period. The SRAM input registers work on the falling edge, and the 24 ps
that the duty cycle can cost a half-cycle path is part of the block's
constraints (52 ps setup and 32 ps hold uncertainty between the edges).

The clock plan puts all sinks of ``dsp_clk`` at 514 ps of insertion from the
pin at SS, in a window of 470 to 560 ps with 5% OCV on the whole path. The
parent clocks its registers at the ``smp_*`` and ``sym_*`` ports at the
planned 515 ps. The block's port registers lie inside the window but earlier
than the plan's middle, and the difference d below enters the port budgets.
The timing models carry the latency of each corner. The mean arrivals
measured at the port registers are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival, SS / TT / FF
     - Largest offset from the mean (SS)
   * - ``dsp_clk``
     - 497
     - 503.2 / 379.3 / 311.0 ps
     - 14.2 ps late (``u_back.sym_data[101]``, 517.4 ps)
   * - ``mac_clk``
     - 199
     - 189.0 / 134.5 / 104.6 ps
     - 2.2 ps early (``u_axis_rx.beat_data[48]``, 186.8 ps)
   * - ``scan_clk``, shift mode
     - 96
     - 589.4 / 444.0 / 363.7 ps
     - 298.7 ps early (``u_axis_tx.report[64]``, 290.8 ps)

Source: the clocks check of the top's sign-off run in ``make signoff`` of
release 1.4. ``scan_clk`` reaches both root multiplexers through a buffer at
the centre of the block, which the release 1.3 layout did not have. The
whole trunk, measured by ``make trunk-report`` in the same run with every
lane register's arrival from flat timing, spans 499.6 to 529.0 ps nominal,
474.6 to 555.5 ps with 5% OCV, inside the window, with a skew of 29.4 ps and
the eight lane clock pins within 9.1 ps, over the plan's 5 ps and inside the
20 ps limit. The registers behind the three leaf gates lie at 478.0 to
555.5 ps with OCV.

Neighbours
^^^^^^^^^^

The samples come from the parent's DSP into the west edge and the symbols
leave the east edge into the parent's DSP. Two blocks placed side by side in
the same orientation therefore face each other's ``sym_*`` and ``smp_*`` pins
across the parent's channel. No path runs from one block to the other without
a register of the parent's between them, and each block meets the parent only
through its port budgets. The budgets are counted from the mean clock arrival
at the block's port registers (the reference). With d the time by which the
parent's port register is clocked after that reference, the parent's share of
each path is:

.. list-table::
   :header-rows: 1

   * - Path
     - Parent's share, late
     - Parent's share, early
   * - parent's register to ``smp_*`` (clock-to-output and wire)
     - at most 425 - d ps
     - at least 60 - d ps
   * - ``sym_*`` to parent's register (wire and setup)
     - at most 380 + d ps
     - wire at least the register's hold + d

With the parent's registers at 515 ps and the block's reference at 498.7 ps
(SS, above), d is 16.3 ps. That leaves 408.7 ps for the launch into
``smp_*``, which must also take at least 43.7 ps, and 396.3 ps for the
capture from ``sym_*``, whose wire must cover the register's hold and
16.3 ps more. The block keeps 941 - 425 = 516 ps from an ``smp_*`` pin to its
register and 941 - 380 = 561 ps from its register to a ``sym_*`` pin, its
uncertainty included.

mac_clk
^^^^^^^

``mac_clk`` has no phase or frequency relation to ``dsp_clk``. Each transfer
between the two goes through one of four queues (descriptors, configuration,
alignment and reports). Each queue's pointers cross in Gray code through a
two-stage synchronizer, and its words are read only once the write pointer
has crossed. In the constraints each such path is bounded to 941 ps from its
launching register, with no hold check between the clocks. The parent has no
timing to close between the clocks.

scan_clk
^^^^^^^^

``scan_clk`` runs all flops in test through the root multiplexers, and the
thirteen gates, ten regional and three leaf, pass it through their test
enable. At the chain ports the chains of the ``mac_clk`` region see
``scan_clk`` up to 160.0 ps before the mean (table above).

Port budgets
------------

Delays are counted from the reference of the port's clock (the mean clock
arrival at its port registers). The inputs are driven by a BUFx4_ASAP7_75t_R
equivalent and all ports are loaded with 5 fF, so the parent must drive at
least that strongly and buffer each output near its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min / max
     - Output delay, min / max
   * - ``smp_*``
     - func
     - ``dsp_clk``
     - 60 / 425 ps
     -
   * - ``sym_*``
     - func
     - ``dsp_clk``
     -
     - 0 / 380 ps
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - func
     - ``mac_clk``
     - 0 / 1,290 ps
     -
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - func
     - ``mac_clk``
     -
     - 0 / 1,160 ps
   * - ``scan_in``
     - shift
     - ``scan_clk``
     - 0 / 2,000 ps
     -
   * - ``scan_out``
     - shift
     - ``scan_clk``
     -
     - 0 / 2,000 ps
   * - ``scan_en``
     - shift
     - ``scan_clk``
     - 0 / 2,000 ps
     -

Ports that hold still in a mode are bounded instead of timed. Each such path
has a maximum delay of 941 ps between the pin and its first or last register
and no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``dsp_rst_n``, ``mac_rst_n``
     - bounded
     - bounded
   * - ``scan_in``, ``scan_out``
     - bounded
     - timed
   * - ``smp_*``, ``sym_*``, ``s_axis_*``, ``m_axis_*``
     - timed
     - bounded
   * - ``scan_en``
     - held low
     - timed
   * - ``scan_mode``
     - held low
     - held high

In the sign-off configuration ``scan_en`` has a port entry for the shift
mode, with the same input window of 0 to 2.0 ns, the same driver and 5 fF.

Pin map
-------

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The lanes stand in rows at y = 17.856 to 64.856, 72.960 to
119.960, 128.064 to 175.064 and 183.168 to 230.168 um on both sides, and no
pin stands in front of a lane. The ``smp_*`` and ``sym_*`` pins therefore
lie in the strips above and below the rows and in the channels between them.
The MAC ports, ``mac_clk`` and ``mac_rst_n`` lie on the north edge within the
spine, and the scan ports and ``dsp_rst_n`` on the south edge within the
spine. ``dsp_clk`` is alone at the middle of the south edge, with no other
pin within 4 um. The pin placer sets the bits of a bus in no particular order
inside these runs, so the parent connects each bit from the LEF.

The table below is generated by ``scripts/pin_map.py`` from
``build/tarn_eq/tarn_eq.final.def`` of the second cut of release 1.2 (RTL of
commit 907c1b5, flow of commit 36bf55f). Positions are pin centres in um from
the lower left corner of the die. A run is a group of pins with no gap wider
than 6 um, and the count of its pins follows it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pins
     - Edge
     - Layer
     - Position in um (pins)
   * - ``smp_data``
     - input
     - 224
     - west
     - M4
     - y: 4.524 to 17.772 (82), 72.780 to 72.876 (2), 120.012 to 127.980 (27), 182.892 to 183.084 (3), 230.316 to 245.196 (110)
   * - ``smp_burst_end``
     - input
     - 1
     - west
     - M4
     - y: 230.220
   * - ``smp_valid``
     - input
     - 1
     - west
     - M4
     - y: 245.484
   * - ``smp_burst_start``
     - input
     - 1
     - west
     - M4
     - y: 245.580
   * - ``s_axis_tkeep``
     - input
     - 8
     - north
     - M5
     - x: 98.124 to 98.796 (8)
   * - ``m_axis_tdata``
     - output
     - 32
     - north
     - M5
     - x: 117.324 to 125.388 (32)
   * - ``m_axis_tlast``
     - output
     - 1
     - north
     - M5
     - x: 123.276
   * - ``m_axis_tready``
     - input
     - 1
     - north
     - M5
     - x: 126.252
   * - ``m_axis_tvalid``
     - output
     - 1
     - north
     - M5
     - x: 126.732
   * - ``mac_rst_n``
     - input
     - 1
     - north
     - M5
     - x: 141.324
   * - ``s_axis_tready``
     - output
     - 1
     - north
     - M5
     - x: 144.204
   * - ``s_axis_tvalid``
     - input
     - 1
     - north
     - M5
     - x: 144.492
   * - ``s_axis_tlast``
     - input
     - 1
     - north
     - M5
     - x: 147.276
   * - ``s_axis_tdata``
     - input
     - 64
     - north
     - M5
     - x: 148.236 to 186.924 (64)
   * - ``mac_clk``
     - input
     - 1
     - north
     - M5
     - x: 180.588
   * - ``sym_data``
     - output
     - 256
     - east
     - M4
     - y: 0.780 to 17.772 (117), 64.908 to 65.868 (11), 177.612 to 183.084 (28), 230.220 to 247.020 (100)
   * - ``sym_valid``
     - output
     - 1
     - east
     - M4
     - y: 240.396
   * - ``sym_burst_end``
     - output
     - 1
     - east
     - M4
     - y: 241.164
   * - ``sym_burst_start``
     - output
     - 1
     - east
     - M4
     - y: 242.124
   * - ``scan_in``
     - input
     - 96
     - south
     - M5
     - x: 98.124 to 100.332 (24), 282.444 to 286.956 (48), 296.268 to 298.476 (24)
   * - ``scan_out``
     - output
     - 96
     - south
     - M5
     - x: 100.428 to 102.636 (24), 193.260 to 194.220 (11), 202.860 to 215.532 (37), 293.964 to 296.172 (24)
   * - ``dsp_rst_n``
     - input
     - 1
     - south
     - M5
     - x: 142.284
   * - ``scan_clk``
     - input
     - 1
     - south
     - M5
     - x: 180.492
   * - ``scan_mode``
     - input
     - 1
     - south
     - M5
     - x: 188.364
   * - ``scan_en``
     - input
     - 1
     - south
     - M5
     - x: 193.164
   * - ``dsp_clk``
     - input
     - 1
     - south
     - M5
     - x: 198.300

Resets
------

``dsp_rst_n`` and ``mac_rst_n`` are active low and asynchronous at the pins.
Each enters a two-stage synchronizer on its own clock whose flops are reset
asynchronously, so assertion takes effect at once and release is taken at a
clock edge. The kit's scan flops have no reset pin, so all other registers
take a synchronous reset from the synchronizer through two pipeline stages
(the lanes register it once more). A second pair of synchronizers, one on each
clock, takes the two pins together, so the four queues are reset on both
sides by either pin. A reset of one clock reaches the other clock's logic
only through a synchronizer on that clock. Each queue's read side shows the
queue empty, and each write side shows it never full, from the edge at which
its own reset, two stages after its synchronizer, is asserted, one edge before
its pointers are cleared. The other side's pointer, cleared to zero, is
therefore never taken for a word or for a full queue.

``dsp_rst_n`` alone reaches the stream ports only through the queues'
synchronizer on ``mac_clk``. Every beat taken until ``s_axis_tready`` falls
is parsed, and only a report whose ``m_axis_tvalid`` rises at or before the
edge after which it falls leaves before a burst after the release ends
(Tarn-EQ specification, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect after assertion in cycle a
     - After release
   * - ``dsp_rst_n``
     - 16 ``dsp_clk`` cycles
     - top registers reset from a + 3, lane registers from a + 4, regional
       gates held open, ``s_axis_tready`` low just after the second
       ``mac_clk`` edge after the fall
     - gates held open 8 more cycles after the synchronizer releases, counter
       at 0 in cycle c + 4, burst starts taken from c + 10, where c is the
       first cycle with the pin high
   * - ``mac_rst_n``
     - 8 ``mac_clk`` cycles
     - stream receiver and transmitter reset, ``s_axis_tready`` and
       ``m_axis_tvalid`` low at once
     - ``s_axis_tready`` rises at most 5 ``mac_clk`` edges after the later
       of the two releases

Both clocks must run, with ``scan_mode`` low, for the whole minimum time. The
two resets need no order. At power-up they are asserted together and may be
released in either order. Either one can be applied alone during operation,
with the outcomes given in the specification, Clocks, gating and resets.
After a ``dsp_rst_n`` the burst-time counter restarts at 0, so the MAC must
send an alignment packet before new descriptors.

The bench run ``minreset`` applies both resets at their minimum lengths, alone
and together, and passes on the RTL and on both netlists: its reports,
symbols and stream beats all match, and ``s_axis_tready`` follows the rule
above after each fall.

Scan
----

The block has 96 chains, brought out one to one on ``scan_in[95:0]`` and
``scan_out[95:0]``. Bits 6i to 6i+5 run through the six chains of lane i
with no top flop on them, and bits 48 to 95 are the top's own chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops a chain
   * - 6 in each lane, 48 in all
     - 0 to 47
     - 344 to 345
   * - 48 of the top
     - 48 to 95
     - 224 to 368

Source: the chain trace of ``make scan-shift-final`` on the final netlists,
which shifts a pattern through all 96 top chains and the 6 lane chains and
passes on all bits. A chain stays within one clock region (a regional or
leaf gate, the ungated ``dsp_clk`` logic, or ``mac_clk``) and holds at most
500 flops. The eight flops of the four reset synchronizers have an
asynchronous reset, no scan input, and are on no chain.

Modes
^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock of the flops
   * - func
     - 0
     - 0
     - ``dsp_clk`` or ``mac_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - ``scan_clk``

``scan_mode`` is static for the whole test. It selects ``scan_clk`` at each
root and holds the SRAM chip enables low, so the SRAMs are not exercised and
the pattern tool must take their read data as unknown. ``scan_en`` is the
shift enable of the scan flops and the test enable of thirteen gates, the ten
regional gates and the three leaf gates. It changes between shift and capture
cycles and is timed on ``scan_clk`` with the input budget above. In capture
each gate, regional or leaf, passes ``scan_clk`` only when its enable flop is
set. Capture has no sign-off mode of its own.
Both resets should be held high through shift and capture, so that the reset
synchronizers, which no chain reaches, hold 1 from the second ``scan_clk``
edge on.

Chain order and inversion
^^^^^^^^^^^^^^^^^^^^^^^^^

Falling-edge flops come first in a chain, nearest ``scan_in``. A rising-edge
flop ahead of a falling-edge one would pass its bit on in the same shift
cycle. In the final netlist 1,518 falling-edge flops (the SRAM input
registers) head 7 of the top's chains (``scan_in[52]`` to 54, 57, 59, 67 and
82), and each chain still moves one bit per ``scan_clk`` cycle. The 1,392
write-data registers behind ``u_store_gate`` fill chains 57, 59, 67 and 82,
348 to a chain, so these four chains hold falling-edge flops only. The 110
command registers and 16 store-count registers that stay on the ungated
falling edge (126 in all) head chains 52 to 54 of the ungated region, ahead
of its rising-edge flops.

The kit's scan flops (SDFH and SDFL) have only an inverted output, QN. Each
flop inverts the bit that it passes on, and the chain runs through a varying
number of inverters as well, so the polarity of a bit changes along a chain
in no regular way. 60 of the 96 chains invert from ``scan_in`` to
``scan_out`` and 36 do not. The parent's pattern tool must therefore trace
each chain in ``tarn_eq.v`` through each flop's QN and each inverter, into
the ``tarn_lane`` module for bits 0 to 47, and set the load and unload values
of each flop from the parity of the stages between it and the chain's ports.
It must not assume that a chain passes its bits unchanged. The chain and
order files written by ``make scan-shift-final`` give each chain's length,
its count of inverting stages and its flops from ``scan_in`` on.

Shift-mode timing models
^^^^^^^^^^^^^^^^^^^^^^^^

``tarn_eq_shift_slow.lib``, ``tarn_eq_shift_typical.lib`` and
``tarn_eq_shift_fast.lib`` model the block in shift mode. They are written
from ``tarn_eq.shift.sdc`` as delivered, with ``scan_mode`` high and the
flops' scan enables held at 1, and time at the pins what the Port budgets
table times on ``scan_clk``: the setup and hold of ``scan_in`` at the chains'
first flops, ``scan_clk`` to ``scan_out`` from their last flops, and the setup
and hold of ``scan_en`` at the test enables of the thirteen gates. The first
flops of the 7 chains named above work on the falling edge, so their
``scan_in`` checks are against the falling edge of ``scan_clk``. The last
flops of chains 57, 59, 67 and 82 work on the falling edge too, so their
``scan_out`` arcs start at the falling edge. As in the func models,
the setup and hold checks carry the 5% OCV derates and the other arcs are
nominal.

The clock tree paths of ``scan_clk`` hold the nominal latency to the 192
chain ends, the first and last flop of each of the 96 chains, 96 of them in
the lanes. The mean arrivals of ``scan_clk`` in the table under dsp_clk come
from the sign-off's clocks check over 96 port registers, not these 192.

.. list-table::
   :header-rows: 1

   * - Shift model, at 20 ps input slew and 5 fF (ps)
     - SS
     - TT
     - FF
   * - ``scan_clk`` latency to the chain ends, rising edge
     - 317.2 to 504.1
     - 229.2 to 381.6
     - 179.3 to 313.2
   * - ``scan_clk`` latency to the chain ends, falling edge
     - 306.2 to 534.3
     - 227.2 to 399.0
     - 179.1 to 325.6
   * - ``scan_in`` setup, 89 chains on the rising edge
     - -276.2 to +34.5
     - -211.6 to +29.4
     - -178.4 to +30.1
   * - ``scan_in`` hold, 89 chains on the rising edge
     - +56.6 to +383.1
     - +37.7 to +291.8
     - +28.3 to +244.8
   * - ``scan_in`` setup, 7 chains on the falling edge
     - -322.9 to -100.6
     - -238.4 to -80.4
     - -194.8 to -75.7
   * - ``scan_in`` hold, 7 chains on the falling edge
     - +227.6 to +428.3
     - +172.9 to +319.5
     - +150.6 to +260.7
   * - ``scan_en`` setup
     - +437.8 to +464.2
     - +305.3 to +313.1
     - +225.8 to +227.9
   * - ``scan_en`` hold
     - +89.5 to +90.9
     - +72.9 to +76.9
     - +69.7 to +70.8
   * - ``scan_clk`` to ``scan_out``, earliest to latest
     - 539.7 to 935.3
     - 373.9 to 672.2
     - 282.7 to 524.2
   * - minimum period of ``scan_clk``
     - 1,133.2
     - 785.4
     - 615.4

Source: the shift models of the second release 1.2 run of ``make signoff``
(commit 447387c), read from their tables at 20 ps and 5 fF, setup with the
input wires' growth added; each range runs over the ports and both data
edges. ``make handoff-check`` finds them within its tolerances of flat timing
in shift mode (View checks).

The func ports, which hold still while the chains shift, keep arcs on
``scan_clk`` in these models: the setup and clock-to-output of their
registers, with no hold. The func models likewise keep arcs of the scan
ports on ``dsp_clk``. Neither mode times those ports (Port budgets), the
model check leaves them out, and the parent's constraints for a mode should
leave them untimed as the block's own do.

Power
-----

The grid is fed from the parent's bumps through the block's M9 straps. The
bumps over the block stand in an area array with a pitch of 50 um for each
rail and a 16 um pad. The ``VDD`` bumps start 25 um from the die's lower left
corner in both directions and the ``VSS`` bumps 50 um, so the rails alternate
along each diagonal. The block's M8 and M9 straps are 2.0 um wide, the widest
that the layers allow, at a pitch of 8.64 um for each pair. Under each pad
the grid has at most two M9 straps of the pad's rail, and the sign-off's drop
analysis feeds the grid at those straps.
The feed points are derived from the final DEF by
``scripts/power_sources.py``, and the parent's bump plan must match them for
the drop figures below to hold.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps over the block
     - Feed points
   * - ``VDD``
     - 40, from (25, 25) um
     - 75
   * - ``VSS``
     - 28, from (50, 50) um
     - 48

The static drop limit of 3% per rail is split 2% for the top and 1% for each
lane. The top's analysis counts 3 mW for each SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static drop, top
     - ``VDD`` 0.99% (6.94 mV), ``VSS`` 1.61% (11.2 mV, at lane 7's
       supply pin)
     - top's final sign-off run, ir check
   * - Static drop, lane
     - 0.17%
     - lane's sign-off run, ir check
   * - Power on the workload, TT
     - 167.27 mW, the top's 77.28 mW with the eight lanes at 11.25 mW each
     - top's final and lane's sign-off runs, power checks
   * - Idle to full-load ratio, standard cells
     - 6.10% at SS (7.05 of 115.51 mW), 4.86% at TT (6.97 of 143.57 mW)
     - ``make power-ratio`` on the same layout
   * - Spare cells' leakage, SS
     - 3.47 uW at the top, 0.34 uW in each lane
     - release 1.3's 3.63 uW for 135 clusters of the same 16 cells, taken
       for the 129 clusters of ``make cell-figures``; the lane's spares are
       as in release 1.3

The top's sign-off run counts each lane with the power of the lane's own
sign-off run, and its drop analysis takes the lanes' current from it too.
The figures above are those of ``make signoff`` of release 1.4's second
cut. Release
1.3 gave 168.34 mW and a drop of 1.00% on ``VDD`` and 1.62% on ``VSS``.

Estimates
---------

Some results rest on models or samples, not on full analysis:

* The SRAM model has a typical view only. Its cell delays are derated by 10%
  early and late (0.90 and 1.10) at each corner and in both modes, in place
  of the 5% OCV that the rest of the block takes.
* DRC in the sign-off command runs on a sample of windows, 200 of the die's
  1,000. In the second release 1.2 run of ``make signoff`` it found no
  violation in its windows, and a further 269,502 markers in 16 rules that
  the kit's stock blocks break too, which are not judged.
* The idle-power ratio counts the standard cells only, and the SRAMs are
  left apart. Its activity comes from simulation without delays, so glitch
  power is left out.
* The drop analysis assumes the bump array above, which is the parent's to
  confirm.
* The sign-off's rtl check of the top rests on 20,000 random cycles for some
  1,400 of its 56,175 compare points.
* The three corners' SPEF files hold the same wires, since the kit has one
  set of extraction rules.

Open items
----------

The sign-off's pending list is empty. These items stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Idle-power ratio
     - 6.10% at SS against the limit of 15% and release 1.2's target of 12%
     - ``make power-ratio``
   * - Lane clock pins
     - within 9.1 ps of each other, over the clock plan's 5 ps and inside
       the 20 ps limit
     - ``make trunk-report``
   * - Delivered constraints
     - stricter than the sign-off ones on outputs by the common clock path
       credit, up to 20.3 ps in func mode and 58.5 ps on ``scan_out``
     - ``make handoff-check``
   * - Timing models
     - between the tables' index points up to about 1 ps from flat timing
       (1.08 ps of setup and 0.98 ps of hold at 60 ps of input slew), setup
       of inputs without a budget as the model
       writer gives it
     - ``make handoff-check``, and its model check at 60 ps
   * - SRAM layout
     - the platform ships none, so the merged GDS has empty SRAM cells
     - ``make handoff``
   * - Hold margin at FF
     - 8.4 ps in func mode in the top's sign-off and 10.1 ps in flat timing
     - top's sign-off run, ``make flat-timing``
   * - Setup margin at SS
     - 25.2 ps in func mode in the top's sign-off and 14.8 ps in flat
       timing, on a multiplier of the engine's MAC 1
     - top's sign-off run, ``make flat-timing``

In ``make signoff`` of release 1.4's second cut, func-mode setup and hold pass at all
three corners in the top's sign-off run (setup +25.2 ps at SS, hold +8.4 ps
at FF), shift mode too (setup of +395.1 ps at SS, hold of +9.2 ps at FF), and
flat timing of the whole block gives setup +14.82 ps at SS and hold +10.06 ps
at FF in func mode, and setup +384.84 ps and hold +10.41 ps in shift mode.
