Top level, first clock trunk and route
======================================

Runs of ``make top-cts``, ``top-grt``, ``top-route``, ``top-final`` and
``trunk-report`` with the flow of commit e86c9b4 (in a scratch build folder),
on the routed lane's views. Slow corner for setup, fast for hold.

The trunk runs from the root multiplexer at the south pin through eight trim
stages to a split at the die centre, then on equal branches to the eight lane
gates, each placed 2.5 um from its lane's clock pin, and on padded branches
to the engine gate, the SRAM gate and a tap for the 8,004 ungated registers.
The tree builder ran only below those. The SRAM clock pins are taken off the
tree while it is built and hung from a leaf level afterwards. mac_clk has its
own tree: 980 registers, 112 to 116 ps, 3.8 ps skew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS, FF
   * - Placement, before and after repair
     - -161.0 / +74.7 ps
     -
   * - Clock tree, after repair
     - +15.3 ps, TNS 0
     - +5.1 ps (1,232 hold buffers)
   * - Global route, after repair
     - +33.1 ps
     - +9.8 ps (1,272 hold buffers)
   * - Routed and extracted
     - +35.1 ps, TNS 0
     - +10.4 ps dsp_clk, +8.2 ps mac_clk

Global routing left 729 tracks of overflow on 705 gcell edges (0.9% of the
die over 100%, the worst at 112%), which detailed routing resolved with no
violations. Repair after global routing added about 12,200 buffers that the
tool places against crosstalk, which no limit asks for.

The trunk report on the extracted layout fails two of its checks::

   ungated        8004  497.6  510.4  538.5  40.9  565.4  472.7  FAIL
   u_sram_gate    1403  489.2  500.3  520.4  31.2  546.4  464.7  FAIL
   pass  partition pins within 7.0 ps, limit 20 (over the planned 5 ps)
   pass  skew across dsp_clk 49.3 ps (nominal 489.2 to 538.5), limit 100
   FAIL  latest 565.4 ps at u_context.g_sram[8].we_fall$_DFF_N_/CLK, earliest 464.7 ps at u_context.g_sram[1].u_sram.u_ram/clk

Diagnosis. The lanes and the engine lie inside the window. The late sinks are
the falling-edge SRAM input registers on the ungated tree, measured on their
own edge, which come about 20 ps later than the rising-edge registers of the
same tree. The early ones are the SRAM clock pins and registers behind the
SRAM gate. Placement estimates read the trees 36 to 51 ps later than the
routed and extracted layout, so the balancing aims that much higher, which
is calibrated on this one run. The lane's own tree (126 ps late, 116 ps
early from its Liberty) is 16 ps over the plan's 110 ps, so the common trim
is shorter than planned and part of the latency sits after the split, in the
pads and in the four-stage lane branches. All ten gates are the kit's ICGx4
in the layout (ICGx1 in the RTL), since the x1 gate took about 80 ps and a
140 ps slew into the lane pin.

Next: balance the falling-edge registers apart from the rising ones (a
first try with a branch of their own made the spread worse and was taken
out), pad the SRAM branch by about 6 ps, and move the trim after global
routing; then the top's sign-off.

Timing at sign-off, partial
---------------------------

``signoff run signoff/tarn_eq.toml --only slack,clocks,electrical,parasitics,corners``
on this layout (copied to the paths of ``[files]``), with the lanes timed by
their routed views. Every func-mode setup and hold item passed at SS, TT
and FF. The misses are all in shift mode, plus one port:

::

   fail setup/shift/SS: -0.72288 ns (at least 0), scan_en to rebuffer37131/Y; 614 of 40023 endpoints miss
   fail hold/shift/FF: -0.066875 ns (at least 0), u_desc_fifo.wr_gray[1]$_DFFE_PP_/QN to u_desc_fifo.u_sync_wr_gray.meta[1]$_DFF_P_/D; 136 of 38778 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: dsp_rst_n

The flow's constraints leave ``scan_en`` untimed at the top, so its tree was
never sized for the 2 ns shift budget, and they cut hold on the queue
crossings, which in shift mode run on one clock and were never repaired.
Both need a shift-mode pass in the flow's repair. The ``clocks`` check had not
finished when this record was written.
