Release 1.0
===========

Release 1.0 delivers the Garlicmustard-CPR subsystem to chip integration:
the top ``cpr_top`` with eight hardened copies of the partition
``tracker`` and the PLL ``cpr_pll``, in ASAP7 at 1.0 GHz at SS. It is built
from commit ``f53da2e`` by one ``make signoff`` from a clean checkout (run
signoff-clean-01), and the release runs of the sign-off command passed on
that build (runs release-1.0).

What is delivered
-----------------

``make handoff`` collects the views from the signed-off build into
``build/handoff`` with a manifest of size, SHA-256, make target and commit:

- ``cpr_top``: merged GDS with the eight partitions' layouts and the PLL as
  an empty cell for the analog layout, LEF abstract, Liberty at SS, TT and
  FF, gate netlist, SPEF, and SDC for func and shift that read without the
  sign-off command's helper.
- ``tracker``: the same set for the partition, which integration also
  receives as a hard macro.
- ``pll``: LEF, Liberty at SS, TT and FF, and the behavioural model.

The integration notes give placement, pins, the PLL keep-out and supply,
bump pitch, clocks, reset order and ``core_ready``. The plan gives the
partition budgets.

Measured targets
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup and hold, func and shift, SS with 5% OCV, hold at FF
     - no negative slack
     - partition +0.027 / +0.009 ns, top +0.075 / +0.010 ns, flat
       +0.016 / +0.009 ns
   * - Clock insertion and skew over both levels
     - 600 ps, 100 ps
     - 438.7 ps, 33.4 ps
   * - ``clk_to_eq``, ``clk_to_dm``
     - 150 to 200 ps
     - 169.9 to 194.9 ps
   * - Estimate round trip, decision-directed loop
     - 32 cycles, 9 cycles
     - 23 cycles, 7 cycles
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 0.30%, 1.01% (AVDD, worst)
   * - SLVT share
     - 28%
     - 8.86% top, 0% partition
   * - Die area
     - 9,400 and 130,500 um2
     - 8,902 and 128,881 um2
   * - Power on the workload, TT
     - none set
     - 222.8 mW

Known limits
------------

- A lasting phase step of 60 degrees or more can leave the
  decision-directed loop off lock.
- Partition mutant 95 survives the testbench, because only two block
  strobes in a row would show it and the block timer cannot issue them.
- The subsystem's Liberty model has no arc for the core clock, which starts
  at the PLL inside it. The forwarded clocks' latencies are in the
  integration notes.

What was not checked
--------------------

- The sign-off command runs the rule deck on a sample of each die's windows
  (36 of 98 for the partition, 265 of 1,323 for the top).
- The partition's RTL check rests 663 of 7,708 compare points on 20,000
  random cycles, not on a proof.
- The SRAMs have typical-only views, so slack into and out of them, power
  and IR drop are estimates. The PLL is counted at 12 mW in the drop check.
- The PLL is a black box. Its views come from the analog team's summary,
  and no analog layout is in the GDS.
- There is no LVS deck for ASAP7 beyond the command's trace of metal and
  vias to the cells' pins.
