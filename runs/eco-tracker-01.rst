eco-tracker-01
==============

First functional ECO of the partition for the phase loop fix
(``eco/tracker.patch``), on release 1.0's routed database, with ``make
eco-tracker`` at 8 threads and the sign-off command on
``signoff/tracker_eco.toml``. The run was made in a working copy of commit
0c45b93 with the ECO scripts of this commit. It routes clean but is not
equivalent to the patched RTL and misses setup, so it is not signed off.

Logic difference
----------------

Synthesis of the patched RTL gives 29,706 cells and 3,001 registers against
27,829 and 2,848 (+263 um2 of cell area). It maps unchanged logic anew, so
the difference script compares cones by structure, then by 4,096 random
patterns, then proves the rest with ABC.

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Second try
     - Third try
   * - registers added / removed / changed
     - 155 / 2 / 433
     - 155 / 2 / 213
     - same as second
   * - registers proved equal despite new structure
     - 1,616
     - 1,836
     - same
   * - registers left open by the prover
     - 221 (taken as changed)
     - 220 kept (outside the patched instances)
     - same
   * - new cells / dead cells
     - 7,702 / 4,791
     - 5,490 / 3,099
     - same
   * - global route overflow (tracks)
     - 18,845
     - 26,699
     - 20
   * - detailed route
     - stopped at 43,000 violations
     - stopped at 73,702 violations
     - 0 violations

The first try had no conflict limit on the prover, which ran for 13 minutes
on remapped multipliers (interpolator inverse and corrector) and was
stopped. With a limit of 1,000 conflicts a node it ends in 36 s, and the
open cones of those untouched instances then became changed, adding their
multipliers to the patch. The second try keeps open cones outside the
patched instances as laid out, which the equivalence check is then left to
prove. Both tries placed every new cell at the mean of its connections,
which drew each cone onto a point: the overflow sat around the correlator.
The third try spreads the new cells by a global placement with every old
cell held (density 0.70), and routes clean.

Most of the new cells are the correlator's eight shared multipliers. Their
operand selection changed, and the difference works on whole cones, so the
multipliers come in again with their new input multiplexers.

Third try
---------

Frozen figures from sign-off: 5,993 cells added, 3,173 removed, none resized
or moved, 7,729 nets rerouted. Utilization 59.1%. Timing from the sign-off
extractor's parasitics::

    setup SS   before +26.5 ps   after -93.6 ps
    hold SS    before +28.7 ps   after +27.5 ps
    setup FF   before +378.2 ps  after +376.7 ps
    hold FF    before +9.3 ps    after +8.9 ps

Sign-off lines (run in the working copy, lock not compared there)::

    PASS  frozen       6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  slack        fail setup/func/SS: -0.093593 ns, u_correlator.product[3][1] to
                       u_correlator.magnitude_bits[20]; 182 of 6155 endpoints miss
    FAIL  electrical   fail slew/func/SS: 7 pins over; worst eco_52585/B 0.3609 ns (at most 0.32)
    FAIL  equiv        fail registers: 27 of 3001 registers' next states differ from the
                       synthesised netlist: u_correlator.cross_real[10] ... and 22 more
    FAIL  rtl          fail registers: 14 of 3081 registers' next states differ from the RTL
    ERROR mutants      run test=phase_step does not pass on the RTL (step 52)

``make eco-equiv`` (the equivalence tool against the patched RTL) also
reports NOT-EQUIVALENT, first at the history SRAM's write data (196 points).
The 153 new flops joined the chains, and the scan shift passes on the ECO
netlist (``scan shift PASSED: 4 chains, 3001 flops``). The bad cases of the
ECO's own scripts fail as they must (``make eco-scan-shift-bad
eco-cones-bad eco-frozen-table-bad``).

Diagnosis and next steps
------------------------

- The registers that differ are all fed by the correlator's product
  registers (the new ``cross_real`` and ``cross_imag`` and the history
  write data), so the copy of the product cones or of their readers into
  the database is wrong. The trial patch, which did not touch the
  multipliers, was proved equivalent. A second run without taking over
  existing cells for new nets was still not equivalent (203 points, first at
  the history write data), so the take-over is not the cause. The SRAM's
  write data pins keep their release 1.0 nets, so the fault lies in the
  cells between the product registers and those nets. Not yet traced.
- The worst setup path runs from a product register through the
  determinant sum into a high-fanout inverter of the old logic (20 loads,
  206 ps slew), which gained loads from new cells. Old cells and nets are
  held during repair, so nothing buffered it.
- The phase_step run still fails one step (run phase-step-01), so the
  mutants check cannot start.
- The top's database has not taken ``eco/fusion.patch`` yet, so the top
  has no ECO configuration and no release 1.1 run exists.
