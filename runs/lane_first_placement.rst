Lane partition, first placement
===============================

Run of ``make lane-place`` and ``make lane-timing`` at commit 9ff0d48, slow
corner (SS, 0.63 V, 100 C), 941 ps, 28 ps setup uncertainty, 5% derates,
scan flops swapped in, no timing repair (the stock flow repairs only after the
clock tree).

Synthesis gave 16,080 cells (2,069 registers, 2,692 buffers and inverters),
5,037 LVT and 11,043 RVT, no SLVT. The outline follows from 2,524 um2 of cell
area at 60%: a die of 96.0 x 47.0 um against the plan's 110 x 52 um, so the
lane is about 40% smaller than its estimate of 26,000 cells.

::

   wns max -11.77
   tns max -40.12
   worst slack min 43.46
   product_ir[1][5][19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  870.57  882.35  -11.77 (VIOLATED)

The misses are all from ``window`` to the product registers through one
16 x 7 multiplier. An earlier RTL with a whole complex product per stage had
missed by 39 ps at synthesis with RVT alone, which is why each real product
now has its own stage. ``tap_load``, which enables all 384 tap registers from
the pin, missed with a 600 ps input budget and meets with 500 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization after placement
     - 63.0%
   * - Placed setup WNS / TNS
     - -11.8 / -40.1 ps
   * - Hold, ideal clocks
     - +43.5 ps
   * - Scan chains
     - 6 of 344 and 345 flops

The miss is inside the 47 ps (5%) allowed at placement. The clock tree,
routing and sign-off were not run.
