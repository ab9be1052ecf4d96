Release 2.1
===========

Release 2.1 is release 2.0 with the partition's logic brought back to the
52% starting utilization of its outline. Its function, latencies, outlines,
pins and the top's LEF abstract are release 2.0's. The partition starts at
51.9% of its core (3,882.2 um2 of cells at the floorplan, against 4,177.9
um2 and 55.4%), and the partition draws 18.02 mW against 18.68 mW.

One ``make signoff`` from a clean checkout of commit ``6365f2c`` (run
signoff-clean-08) gave SIGNOFF PASS at both levels, with nothing recorded
or changed between its start and its verdicts, and every own check and bad
case passed, the floorplan check at 52% included. The release runs and the
hand-off followed on the same build (run release-2.1).

What changed
------------

- The partition's RTL (plan, section Area). The corrector stores its
  column products above the fraction with one carry bit a row sum (336
  flops to 184). Registers behind a clock gate drop load conditions that
  equal the gate's enable, or that only keep values nothing reads before
  the next load. Seven gates were added for that (the correlator's
  products, estimate output and two window rows, the interpolator's pending
  estimate, steps and sums), so a partition has fifteen. The delay's valid
  and start lines lose their reset behind an output mask that counts from
  reset. Registers narrow to the ranges they hold: the correlator's
  magnitude above bit 13, the refiner's rotation sums to 22 bits and its
  pilot values.
- The partition's grid has one more M5 strap pair 0.3 um inside the east
  core edge, which the 5.4 um pitch left 4.7 to 4.9 um short (run ir-01).
- The partition's hold repair keeps 16 ps of margin instead of 10, since
  sign-off read the estimate inputs 7 ps tighter than the flow behind the
  new gates (run area-02).
- Both levels were laid out anew from the sources. The pin tables and the
  top's outline are release 2.0's, and the top's LEF abstract is byte for
  byte release 2.0's.

The function was checked by the locked testbench's twelve runs at both
levels and by ``make release-match``, which runs the new RTL beside release
2.0's RTL and beside release 1.1's ungated RTL on 600,051 core cycles at
the top and 1,200,000 cycles at the partition, and compares every output in
every cycle. Both pass with ``scan_en`` low. With ``scan_en`` pulses in the
middle of traffic, which release 2.0 also matched, the outputs differ,
because ``scan_en`` opens every gate and the registers that now load on
every edge of their gate then load too (plan, section Area). The function
is defined with ``scan_en`` low, as in the layout ``scan_en`` shifts every
chain.

Before and after
----------------

Release 2.0's figures are from run signoff-clean-07 (commit ``1f68c2b``),
release 2.1's from run signoff-clean-08 (commit ``6365f2c``); the area
breakdown is from runs area-01 and area-02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - partition cells at the floorplan, starting utilization
     - 4,177.9 um2, 55.4%
     - 3,882.2 um2, 51.9%
   * - by unit: correlator, delay, interpolator, inverse, refiner,
       corrector, top level (um2)
     - 1,337.1, 196.5, 353.1, 533.6, 986.3, 736.5, 34.7
     - 1,286.6, 186.4, 299.3, 491.2, 921.5, 662.5, 34.6
   * - by class: flops with scan, output inverters, hold logic,
       arithmetic, other logic (um2)
     - 1,095.3, 103.9, 196.7, 811.0, 1,967.7
     - 1,022.4, 88.1, 35.1, 821.6, 1,910.6
   * - registers, clock gates a partition
     - 3,001, 8
     - 2,800, 15
   * - synthesized cells: partition, top
     - 29,879, 27,999
     - 27,413, 27,988
   * - cell area after routing: partition, top
     - 4,458.9, 5,493.4 um2
     - 4,142.9, 5,600.3 um2
   * - partition power at TT (goal 21.0 mW)
     - 18.68 mW
     - 18.02 mW
   * - partition power by sign-off's groups: SRAMs, tree, flops, logic
     - 10.69, 0.87, 2.83, 4.28 mW
     - 10.69, 0.89, 2.44, 4.01 mW
   * - subsystem power at TT (goal 190 mW)
     - 164.84 mW
     - 159.69 mW
   * - partition setup, hold (SS, FF)
     - +23.7, +9.6 ps
     - +30.2, +11.6 ps
   * - top setup, hold
     - +34.4, +8.2 ps
     - +48.2, +8.9 ps
   * - flat timing, func: setup at SS, hold at FF
     - +14, +8 ps
     - +20, +12 ps
   * - clock insertion, skew over both levels
     - 388.9 to 484.0 ps, 40.3 ps
     - 390.3 to 492.2 ps, 44.4 ps
   * - ``clk_to_eq``, ``clk_to_dm``
     - 159.8 to 183.0 ps
     - 159.3 to 182.5 ps
   * - SLVT share: partition, top, subsystem
     - 0%, 6.64%, 0.88%
     - 0%, 9.39%, 1.36%
   * - static IR drop: partition, top's worst rail
     - 0.48%, 1.01%
     - 0.30%, 1.01%
   * - round trip, DD loop, throughput
     - 25, 7 cycles, 2.0
     - 25, 7 cycles, 2.0
   * - worst recovery of ``phase_step``, late errors
     - 111 and 104 cycles, 0
     - 111 and 104 cycles, 0

What is delivered
-----------------

``make handoff`` collects the views of release 2.1 from the build of run
signoff-clean-08 with their manifest (run release-2.1): both GDS files,
LEF abstracts, Liberty at SS, TT and FF, gate netlists, SPEF and the
hand-off SDC, and the PLL views. The integration notes give what changes
for the chip.

Open items
----------

- Three figures are worse than release 2.0's, within their limits: the
  top's SLVT share, the latest clock insertion and the skew (run area-02
  gives the cause as we read it).
- The survivors of the mutation test are answered outside the testbench
  (plan, section Known limits): by ``make strobe-check``, by ``make
  mutant-proof`` (four proofs), by ``make mutant-catch`` (three mutants
  that change outputs only after a reset of a few cycles, caught with lock
  losses of one to three cycles or a reset without an apply), and by
  ``make power-rates`` for a gate held open. The equivalence of that gate
  mutant rests on reasoning and the power check, not on a proof.
- The power figures rest on typical-only SRAM views and on zero-delay
  activity, and count the PLL's 6 mW twice.
- The known limits of release 1.1 stand: the pivot dependence of the common
  phase, W = 1 after a 180 degree step, DRC on a sample of windows, the
  PLL as a black box, no LVS deck of our own, and a subsystem Liberty model
  without an arc for the core clock.
