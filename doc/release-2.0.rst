Release 2.0
===========

Release 2.0 is release 1.1's function with clock gating, laid out anew at
both levels. Its outputs equal release 1.1's in every run of the locked
testbench and in a long random run beside release 1.1's RTL. It keeps both
levels' outlines, pins and pin order, and draws 164.84 mW on the workload
at TT against 231.9 mW.

One ``make signoff`` from a clean checkout of commit ``1f68c2b`` (run
signoff-clean-07) gave SIGNOFF PASS on the partition, and every own check
passed. The top passed every check with the power goals met but the record
of its cell area, which fell 6% with the pins in their old places. That
figure was recorded from the same build (commit ``bb5d79d``), and the
release runs followed on it (run release-2.0). An earlier clean run
(signoff-clean-06) passed sign-off on a layout whose pin placer had moved
the pins, and is not released.

What changed
------------

- Release 1.1's ECO patches are in the sources. The testbench equals the
  locked copy, and both levels run its twelve runs, ``phase_step``
  included.
- Twelve clock gates, all in the ``clock_gate`` wrapper (plan, section
  Power): eight in each partition (the correlator's pilot, sequence and
  window registers, both port clocks of the history SRAM, and the
  interpolator's receive, inverse and segment registers) and four at the
  top (each fusion half, the configuration shadows and the register file).
  ``scan_en`` opens every gate.
- The fusion's gate opens on a new sample strobe of the block timer, the
  cycle before the fusion start. The fusion's ``est_in_block`` and
  ``est_in_data`` now hold between estimates instead of following the
  fusion's registers (interface, partition ``tracker``).
- Both levels were laid out from the new RTL, not by ECO. The partition's
  tree is built from four buffer sizes, the SRAM port gates are sized up
  and fed a level higher in the tree, and the top's tree is built through
  the gates (run gating-01). Every pin is placed from a table written from
  release 1.0's layout, so the top's LEF abstract is byte for byte release
  1.1's and the partition's pins are unchanged.

The function was checked against release 1.1 by the locked testbench's
twelve runs at both levels and by ``make release-match``, which runs the
new RTL and release 1.1's ungated RTL side by side on 600,000 core cycles
of random traffic, bus transfers, resets and ``scan_en`` pulses at the top
and 1,200,000 cycles at the partition, and compares every output in every
cycle.

Before and after
----------------

Release 1.1's figures are from run signoff-clean-05 (commit ``805f4ba``),
release 2.0's from run signoff-clean-07 (commit ``1f68c2b``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - partition power at TT (goal 21.0 mW)
     - 26.20 mW
     - 18.68 mW
   * - subsystem power at TT (goal 190 mW)
     - 231.90 mW
     - 164.84 mW
   * - partition power: SRAMs, tree, flops, logic, leakage
     - 15.59, 1.55, 4.27, 4.49, 0.30 mW
     - 10.43, 0.87, 2.83, 4.27, 0.28 mW
   * - top's own power with the PLL's 12 mW: tree, flops, logic
     - 22.33 mW: 2.74, 5.92, 1.62
     - 15.44 mW: 1.07, 1.20, 1.13
   * - partition setup, hold (SS, FF)
     - +29.4, +8.3 ps
     - +23.7, +9.6 ps
   * - top setup, hold (SS, FF)
     - +1.3, +4.6 ps
     - +34.4, +8.2 ps
   * - flat setup (func, SS), hold (FF)
     - +1, +5 ps
     - +14, +8 ps
   * - clock insertion, skew over both levels
     - 361.9 to 475.8 ps, 60.1 ps
     - 388.9 to 484.0 ps, 40.3 ps
   * - ``clk_to_eq``, ``clk_to_dm``
     - 170.7 to 195.8 ps
     - 159.8 to 183.0 ps
   * - SLVT share: partition, top, subsystem
     - 10.51%, 10.72%, 10.54%
     - partition 0%, top 6.64%, subsystem 0.88%
   * - synthesized cells: partition, top
     - 29,704, 27,824
     - 29,879, 27,999
   * - cell area: partition, top
     - 4,642.5, 5,516.6 um2
     - 4,458.9, 5,493.4 um2
   * - die area: partition, top
     - 8,902 um2, 128,881 um2
     - unchanged
   * - static IR drop: partition, top's worst rail
     - 0.30%, 1.04%
     - 0.48%, 1.01%
   * - round trip, DD loop, throughput
     - 25, 7 cycles, 2.0
     - 25, 7 cycles, 2.0
   * - worst recovery of ``phase_step``, late errors
     - 111 and 104 cycles, 0
     - 111 and 104 cycles, 0

What is delivered
-----------------

``make handoff`` collects the views of release 2.0 from the build of run
signoff-clean-07 with their manifest (run release-2.0): both GDS files,
LEF abstracts, Liberty at SS, TT and FF, gate netlists, SPEF and the
hand-off SDC, and the PLL views. The integration notes give what changes
for the chip.

Open items
----------

- Three mutants survive the testbench, and each is answered outside it:
  the framing strobe mutant (``make strobe-check`` holds the claim that
  makes it harmless), the ``previous_angle`` mutant behind the window gate
  (proved equivalent by ``make mutant-proof``), and the top's delay line
  reset mutant, which is equivalent by reasoning alone (plan, section Known
  limits).
- The partition outline is release 1.0's, and release 2.0's logic starts at
  55.4% of its core, above the 52% to which the outline was sized. Its
  static drop is 0.48% against the partition's share of 0.5%.
- The power figures rest on typical-only SRAM views and on zero-delay
  activity, and count the PLL's 6 mW twice.
- The known limits of release 1.1 stand: the pivot dependence of the common
  phase, W = 1 after a 180 degree step, DRC on a sample of windows, the
  PLL as a black box, no LVS deck of our own, and a subsystem Liberty model
  without an arc for the core clock.
