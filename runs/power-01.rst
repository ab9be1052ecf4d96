power-01: power of release 1.1 by level, group and unit
=======================================================

We broke down release 1.1's power from the sign-off's own power check in
run signoff-clean-05 (commit ``805f4ba``, configurations ``tracker_eco`` and
``cpr_top_eco``): its figures, its instance table (``power/instances.tsv``)
and the workload's activity (``activity/activity.tcl``). Nothing was run
again. ``scripts/power_breakdown.py`` sorts the instance table into groups
and units. The SRAM figures include the 3 mW and 2 mW that the limits add
for each macro, and rest on typical-only SRAM views, so they are estimates.

A flop's clock pin is priced at the internal power of an idle flop of the
same cell, about 1.2 uW at 1 GHz. The rest of its power is taken as data.

Partition
---------

``tracker_eco``, 26.20 mW on the workload at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (history 5.29 and delay 5.31 from Liberty, plus 2.00 and 3.00 added)
     - 15.59
   * - clock tree buffers
     - 1.55
   * - flop clock pins
     - 3.60
   * - flop data
     - 0.67
   * - combinational
     - 4.49
   * - leakage
     - 0.30

Flops by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - mW
   * - correlator
     - 867
     - 1.03
   * - interpolator
     - 744
     - 0.88
   * - corrector
     - 416
     - 0.78
   * - refiner
     - 447
     - 0.74
   * - delay
     - 448
     - 0.67
   * - partition top (input register, settings)
     - 79
     - 0.16

How often the registers and SRAM ports work on the workload, read from the
activity (for a register, the highest transition rate of any of its bits,
which is a lower bound of how often it loads):

.. list-table::
   :header-rows: 1

   * - Registers or port
     - Activity a cycle
   * - history SRAM read enable, write enable
     - high 1.9% and 2.8% of cycles, while both port clocks run every cycle
   * - delay SRAM read and write enables
     - high every cycle
   * - correlator accumulators, products, cross sum, determinant, CORDIC
     - 0.056, 0.041, 0.022, 0.010, up to 0.085
   * - correlator window sums, block angle, estimate output
     - 0.009, 0.009, 0.006
   * - interpolator received estimate, inverse products, pending and current
       estimates, steps
     - 0.005, 0.019, 0.002, 0.002
   * - corrector products, refiner loop, delay output, input register
     - 0.30 to 0.47

The history SRAM's Liberty charges 1.345 pJ on each clock edge of each port,
whether the port works or not, so the memory that works four cycles a block
costs as much as the delay SRAM that works every cycle. The correlator's
and interpolator's registers change once a block or less, yet their clock
pins and the tree's leaves above them run every cycle.

Top
---

``cpr_top_eco``, 231.90 mW for the subsystem:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - eight partitions at 26.20
     - 209.57
   * - PLL, 6.00 from its Liberty and 6.00 added by the limits
     - 12.00
   * - top clock tree buffers
     - 2.74
   * - top flops (fusion halves 2.60 each, 2,311 flops each; configuration 0.30;
       register file 0.20; block timer 0.14; flags 0.07)
     - 5.92
   * - top combinational
     - 1.62
   * - top leakage
     - 0.06

The fusion's registers change once a block (sampled estimates and returned
estimates 0.006 a cycle, matrices 0.005), and the shadow registers and the
register file change only on an apply. The PLL's 6 mW counts twice in the
subsystem's figure, because its Liberty states it and the limits add it
again. We keep both, as for the IR check, and plan against the figure as
sign-off computes it.

Plan
----

.. list-table::
   :header-rows: 1

   * - Saving
     - Cause removed
     - Estimate, mW
   * - gate each history SRAM port clock by its enable
     - both port clocks of a memory that works four cycles a block
     - 5.1 a partition
   * - gate the correlator's and interpolator's block registers (about 1,300
       flops)
     - clock pins that load once a block
     - 1.4 a partition
   * - the tree's leaves behind those gates
     - leaf buffers that run every cycle
     - 0.5 a partition
   * - gate each fusion half (4,588 flops, open 10 cycles in 64)
     - clock pins that load once a block
     - 4.4
   * - the top tree's leaves behind those gates
     - leaf buffers that run every cycle
     - 1.5
   * - gate the configuration shadows and the register file
     - clock pins that load on an apply
     - 0.4

That is about 19.2 mW a partition and about 170 mW for the subsystem
(8 x 19.2, the top's own 4.0 and the PLL's 12.0), against goals of 21.0
and 190 mW.
