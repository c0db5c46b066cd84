Mutants
=======

``signoff run signoff/tarn_eq.toml --only bench,coverage,mutants -j 6`` on
the RTL of commit 952335e. Coverage passed (lines and branches over 90%).
The general draw caught 22 of 30 mutants (26 needed) and the control draw 14
of 20 (14 needed); the run took 602 s.

Three survivors showed cases that no run reached: the count of descriptors
dropped at a full input queue, bit 3 of a descriptor's window length, and a
head descriptor left over a ``dsp_clk`` reset. The ``grants`` and
``backpressure`` runs gained a queue of nine waiting descriptors with three
more dropped, exact narrow windows (V = 8 matched at its last cycle, V = 0
matched at d = 0 and missed at d = 5) on the counter restarted by a reset,
and a stale head descriptor whose window covers the restarted counter.

The second run, on the cases of commit 97f7135, caught 24 of 30 and 16 of
20 (543 s). The survivors left, and why no stimulus at the ports shows them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - head ONU register loses its reset
     - the ONU is read only with the valid bit, which keeps its reset
   * - stored-burst count bit 11 stuck at 0 in the report
     - needs 2,048 stores of one ONU
   * - engine gate enable stuck at 1
     - the engine is idle between bursts, so extra edges change nothing
   * - lane 5 gate enable stuck at 1
     - the symbol port's data is unspecified between bursts, so the lane's
       extra edges are not seen
   * - reset of the symbol valid register
     - the lane's own flags clear one cycle later while the port is still held
       low, so only a reset pulse shorter than a cycle would show it
   * - bit 2 of a lane 5 partial sum stuck at 1
     - moves the 27-bit sum by 4, which changes the rounded output in about one
       symbol in 8,000

The design is not changed to remove a survivor. The general draw stays a
listed miss until better tests catch two more.

The symbol port's data was then specified between bursts: with the lanes
gated it holds still from cycle e + 13 to cycle s + 4, and the bench checks
that. Receiver noise now fills the words between bursts, so that a lane
clocked there would change its output. With the enable of lane 5's gate tied
to 1 in a copy of the RTL, every run fails, for example::

   fail run/test=workload: BENCH FAIL cycle 7557: sym_data moved between bursts

With the RTL as it is, every run passes.

The ``count`` run then stored one ONU 2,048 times, which sets bit 11 of its
stored-burst count in the report. On the RTL of commit 22c9e03 with the
cases of commit e771f87 the general draw caught 26 of 30 and the control
draw 16 of 20, which meets both bars (414 s at 10 cores). The survivors left
are the head ONU's reset, the engine gate's enable, the symbol valid's reset
and the lane 5 sum bit from the table above. The last one cannot change an
output: setting bit 2 adds 4 only when that bit was 0, and a sum whose low 14
bits lie within 4 of the rounding point 8,192 below it always has bit 2 set,
so the rounded value never moves.
