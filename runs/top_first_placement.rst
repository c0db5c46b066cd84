Top level, first placement
==========================

Run of ``make top-place`` and ``make top-report`` with the lane views of the
placed (not routed) lane, slow corner, 941 ps, no timing repair in the place
stage. The RTL is that of commit 46500f3 and the flow that of commit 1d14fdd.

Synthesis gave 66,775 cells (15,976 registers, 18,501 buffers and inverters),
no SLVT. Placement holds 100,156 cells, 8,281 taps and 51,534 um2 of macros
in a 396.6 x 247.9 um die (core utilization 68.5% with the macros).

::

   worst slack max -689.0
   Clocks                   Endpoints  WNS (ps)     TNS (ps)
   dsp_clk -> dsp_clk            2215    -321.1    -301281
   mac_clk -> dsp_clk             162    -689.0     -76836
   dsp_clk -> mac_clk             112    -353.2     -28368
   Startpoint: u_config_fifo.mem[3][24]$_DFFE_PP_ (mac_clk)
   Endpoint: u_ctrl.lambda_shadow[4]$_DFFE_PP_ (dsp_clk)

Diagnosis. The crossing misses are not real. The stage constraints written by
the flow had lost the four bounds from the queues' words to the reading clock,
because the scan swap replaces the instances that those exceptions name, so
the timer related the two clocks by their edges (57 ps apart). The
``dsp_clk`` misses are real. A forecast run of the post-placement repair
brought them to -97.7 ps, with 1,451 falling-edge SRAM input registers at
about -46 ps (logic in front of a half-cycle path), 220 engine MAC endpoints
at -98 ps and 11 in the energy accumulator. The broadcast's stage-1 load also
drove the enables of all 3,072 stage-2 registers.

The top's 15,968 flops did not fit the 24 planned chains of 500 (longest
715).

Fixes that followed: the swap hook reads the project constraints again, the
RTL feeds every falling-edge register straight from a rising-edge one, the
MACs gain pipeline stages, stage 2 of the broadcast loses its enable, the top
gets 48 chains, and the flow repairs timing after placement.
