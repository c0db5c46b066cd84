Tarn-EQ integration notes
=========================

These notes are for the owner of the OLT DSP top level, which holds four
Tarn-EQ blocks, one per PON port. Ports and protocols are in the interface
description (Tarn-EQ interface), timing rules in the specification.

Clocks
------

``dsp_clk`` comes from the receiver's clock-recovery PLL at 1,062.5 MHz
(symbol rate / 8) and is synchronous with both data path neighbours. Its high
time at the pin must lie between 47.5% and 52.5% of the period, because the
SRAM input registers work on the falling edge. Both neighbours clock their
port flops near 515 ps of insertion, and the block's own insertion delay from
the pin to every sink is held to 470 to 560 ps at the slow corner with OCV.

``mac_clk`` (388.8 MHz) comes from the MAC and is asynchronous to
``dsp_clk``. ``scan_clk`` (100 MHz) is used in shift mode only.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min / max
     - Output delay, min / max
   * - ``smp_*``
     - func
     - 60 / 425 ps
     -
   * - ``sym_*``
     - func
     -
     - 0 / 380 ps
   * - ``s_axis_*``, ``m_axis_*``
     - func
     - 0 / 1,290 ps
     - 0 / 1,160 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 0 / 2.0 ns
     - 0 / 2.0 ns

Delays count from the mean clock arrival at the block's port registers. Every
port is driven by a BUFx4_ASAP7_75t_R equivalent and loaded with 5 fF.

Resets and start-up
-------------------

Hold ``dsp_rst_n`` low for at least 16 ``dsp_clk`` cycles and ``mac_rst_n``
for at least 8 ``mac_clk`` cycles, with both clocks running. After a reset
of ``dsp_clk`` the burst-time counter is 0 and every stored context is gone:
the MAC must send an alignment packet, then the descriptors. Descriptors
must be accepted at least 16 ``mac_clk`` cycles before their window opens, and
windows must be wider than the alignment uncertainty of 3 cycles on either
side.

Power
-----

The static IR-drop limit of 3% per rail is divided, 2% for the top and 1% for
each lane partition, with 3 mW counted for each SRAM. The block's grid is fed
from the parent's bumps on the M9 straps. The bumps over the block stand in
an area array with a pitch of 50 um for each rail. The VDD bumps start 25 um
in from the die's lower left corner and the VSS bumps 50 um in, so the rails
alternate along each diagonal. Each bump has a 16 um pad, under which the
grid has two M9 straps of its rail at most. The sign-off configuration feeds
the grid at those straps.
