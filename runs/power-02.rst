power-02: power of release 2.0 by level, group and unit
=======================================================

The same breakdown as run power-01, from the sign-off's power check on
release 2.0 in run signoff-clean-07 (commit ``1f68c2b``), by
``scripts/power_breakdown.py``. The SRAM figures include the 3 mW and 2 mW
that the limits add, and rest on typical-only views, so they are estimates.
Activity comes from the zero-delay workload run, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - Partition, mW at TT on the workload
     - Release 1.1
     - Release 2.0
   * - history SRAM (Liberty)
     - 5.29
     - 0.13
   * - delay SRAM (Liberty)
     - 5.31
     - 5.30
   * - SRAMs added by the limits
     - 5.00
     - 5.00
   * - clock tree buffers
     - 1.55
     - 0.87
   * - clock gates
     - none
     - 0.005
   * - flop clock pins
     - 3.60
     - 1.94
   * - flop data
     - 0.67
     - 0.89
   * - combinational
     - 4.49
     - 4.27
   * - leakage
     - 0.30
     - 0.28
   * - total
     - 26.20
     - 18.68

.. list-table::
   :header-rows: 1

   * - Top, mW at TT on the workload
     - Release 1.1
     - Release 2.0
   * - PLL (Liberty 6.0 and limits 6.0)
     - 12.00
     - 12.00
   * - clock tree buffers
     - 2.74
     - 1.07
   * - flops (fusion halves)
     - 5.92 (5.19)
     - 1.20 (0.94)
   * - combinational
     - 1.62
     - 1.13
   * - leakage without the PLL
     - 0.06
     - 0.04
   * - top's own total
     - 22.33
     - 15.44
   * - subsystem (eight partitions and the top)
     - 231.90
     - 164.84

Flops by unit in the partition: correlator 867 flops at 0.24 mW (1.03),
interpolator 744 at 0.24 mW (0.88), corrector 0.78, refiner 0.74 and delay
0.67 mW as before. The enables measured on the workload (``make
power-rates``) match the plan: correlator pilots open 6.25% of cycles,
sequence 23.4%, window 4.7%, history read and write 3.1% each, interpolator
receive 1.6%, segment 3.1%, inverse 9.4%, each fusion half 15.6%, and the
configuration and register file gates not at all in the workload's
window.

Against the plan's estimate, each item gave:

.. list-table::
   :header-rows: 1

   * - Saving
     - Planned, mW
     - Measured, mW
   * - history SRAM port clocks
     - 5.1
     - 5.16
   * - correlator and interpolator flops
     - 1.4
     - 1.44 (flop totals of the two units)
   * - partition tree
     - 0.5
     - 0.68
   * - fusion flops
     - 4.4
     - 4.26
   * - top tree
     - 1.5
     - 1.67
   * - configuration and register file flops
     - 0.4
     - 0.46

The partition's combinational power fell by 0.22 mW as well, since the
gated registers no longer pass new values to their logic every cycle. The
goals are met: 18.68 mW against 21.0 a partition and 164.84 mW against
190 for the subsystem.
