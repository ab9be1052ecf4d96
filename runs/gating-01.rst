gating-01: clock gates in the layout of both levels
===================================================

The gates of the plan's section Power went into the RTL (commits
``4f56a8d``, ``6a5e6a5`` and ``6279bd8``) and both levels were laid out
from it. Synthesis kept all eight partition gates and four top gates as
ICG cells. This record follows the runs that decided the clock trees.

History SRAM clock
------------------

The first partition layout left the history SRAM's clock pins 190 ps
behind the flops: 392.4 ps against 202 to 215 ps, so the partition's skew
report read 242.6 ps. The report showed why::

    2    4.41   14.48   42.31  201.52 ^ clkbuf_sram_0/Y (BUFx12_ASAP7_75t_L)
    1   25.42  384.19  188.10  389.62 ^ u_correlator.u_history.u_gate_read.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The RTL's ICGx1 drives the SRAM's 25 fF clock pin with a 384 ps edge, and
it hung on a net at the flops' leaf level. The tree script now sizes an
SRAM port's gate to ICGx4 and feeds it one level higher, from a net whose
path to the root has no gate. The SRAM pins then arrive at 213.8 ps, within
the flops' spread. The same search stops an ungated SRAM from being hung
below a gated leaf, which would gate it with another group's enable.

Partition tree for power
------------------------

With BUFx12 alone and leaves aimed at 37.5 ps, the layout's own power
report (``make power-report`` on the routed partition) gave 1.12 mW of
clock power. Four buffer sizes (BUFx4 to BUFx12) and leaves aimed at 50 ps
gave 0.99 mW, with the tree's skew at 12.2 ps and setup and hold as before
(+0.021 and +0.010 ns at route). Sequential power went from 2.91 to
2.86 mW, since the slower edge costs the flops little. We kept it.

Top tree
--------

With every gate's output named to the tree builder beside the two roots,
each gated net got a tree of its own that nothing balanced with the rest:
101, 209, 211 and 232 ps below their gates, against 185 to 204 ps for the
free flops below the root. Without the names the builder finds the roots
from the clocks and traces through the gates: one tree of 5,074 sinks at
330.6 to 347.8 ps (17.2 ps of skew) and the bus tree at 237 to 245 ps.
The scan stitcher had taken each flop's clock root from its clock net's
driver, which is now a gate for most flops, so it follows a gate up to its
root.

The neighbour outputs then reached 174.7 to 200.1 ps, because one pad of
23 ps took the estimate from 165.8 to 189.1 ps. A pad now goes in only
below 160 ps, and the buffer that drives the wire up the channel is made
weaker a size at a time until the estimate reaches 176 ps (BUFx5, 176.3
ps). Routed, the outputs came to 153.7 to 176.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fold-01, no gates
     - gating-01
   * - partition setup, hold at route
     - +0.019, +0.009 ns
     - +0.021, +0.010 ns
   * - flat setup and hold, func, SS
     - not run
     - +0.016, +0.027 ns
   * - flat hold, func, FF
     - not run
     - +0.010 ns
   * - flat setup and hold, shift, SS
     - not run
     - +0.203, +0.027 ns
   * - insertion, skew (flat, SS)
     - 402 ps at the partitions' flops
     - 399.4 to 488.0 ps, 30.0 ps
   * - partition power, sign-off's check at TT
     - 26.20 mW (release 1.1)
     - 18.71 mW
   * - top's own power with the PLL's 12 mW, sign-off's check
     - 22.33 mW (release 1.1)
     - 15.87 mW

The top's flat and clock figures are from the layout with the fusion gate
opened by ``est_out_valid`` and the partition with a BUFx12 tree. Both
changed afterwards (design review, power round), and run
signoff-clean-07 gives the final figures.
