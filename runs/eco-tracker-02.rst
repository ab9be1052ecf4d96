eco-tracker-02
==============

Second round of the partition's functional ECO (``make eco-tracker``) on
release 1.0's routed database, and the first that the sign-off command
passes. The runs were made at 4 threads in working copies of commits
f7e1e49 to 16b1130, the last one in a copy of 16b1130 followed by
``signoff run signoff/tracker_eco.toml --record`` (the lock is not compared
outside the project's own place). The clean run signoff-clean-02 repeats it
from a fresh clone.

Equivalence
-----------

Run eco-tracker-01 was not equivalent to the patched RTL in 27 registers fed
by the correlator's product registers. A random-pattern comparison of the
ECO netlist with the patched RTL's synthesis, net by net, led to the first
copied cell whose inputs all matched but whose output did not
(``eco_33655``): one input, taken over from the layout's cell ``_31643_``,
carried the complement of what the synthesized netlist gives that cell.
Repair's rebuffering had put an inverter (``rebuffer373``) between the
product register and ``_31643_`` and moved the loads that need the true
polarity behind it, so the cell kept its name and master but not its
function. Cells are now taken over by the routed netlist's own signatures,
patterns and proofs, and the equivalence check reported EQUIVALENT.

The sign-off's equivalence check then left 223 registers undecided, the
corrector's and the interpolator's multipliers, which synthesis had mapped
anew and whose cones the ECO kept as laid out because they lie outside the
patched instances. Every cone that the prover leaves open now comes from the
new synthesis, and the check passes in 62 s.

Timing
------

The old cells are held at their size and place, so an old driver that
gained loads of new cells could not be buffered, and the determinant sum's
inverter ended with 20 loads and 206 ps of slew. Each step below was judged
on the ECO's routed database with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup SS after route
   * - eco-tracker-01
     - -127.5 ps
   * - equivalence fixed, same stage
     - -162.1 ps
   * - old nets hand new loads to a new buffer (783 nets)
     - -98.3 ps
   * - repair spends area on new cells, rebuilds their logic (``-remap``)
     - -62.0 ps
   * - old cells may change threshold flavor in place
     - -38.2 ps
   * - last repair on extracted routes
     - -20.2 ps
   * - SLVT allowed for new cells and flavor swaps, on failing paths only
     - +1.9 ps
   * - new cones for all open proofs (final)
     - +5.1 ps

Two ideas were dropped. A buffer on the clock pin of 54 late new flops broke
hold at FF (-6.3 ps). Threshold swaps without ``-few_cells`` turned 15,815
cells SLVT, 55% of the partition against the limit of 28%.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - registers added, removed, changed
     - 155, 2, 429
   * - cells added, removed, resized, moved
     - 10,420, 4,848, 58, 0
   * - nets routed again
     - 12,089
   * - old nets given a buffer for their new loads
     - 2,199
   * - global route overflow after the incremental route
     - 84 tracks, 0 DRC after detailed route
   * - SLVT share of the partition
     - 9.9% (limit 28%)

Slack from the sign-off extractor's parasitics (``make eco-tracker``)::

    setup SS   before +26.5 ps   after +21.3 ps
    hold SS    before +28.7 ps   after +23.6 ps
    setup FF   before +378.2 ps  after +375.6 ps
    hold FF    before +9.3 ps    after +8.3 ps

Own checks on this database: ``make eco-equiv`` EQUIVALENT, ``make
eco-scan-shift`` passed through 4 chains and 3,001 flops. Sign-off (working
copy of 16b1130)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS tracker_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Its figures are in runs/signoff.csv: setup +0.029 ns and hold +0.008 ns,
phase_step recovery 111 cycles and 0 late errors, 29,704 cells in synthesis.

Open
----

- Mutant 20, ``u_correlator.cross_real[26]`` inverted at its output (the
  sign of the new window sum X), survives the testbench. The sign-off passes
  with it, and no test was added for it in this round.
- Hold at FF inside the partition is 8.3 ps, against 9.3 ps in release 1.0.
  Flat timing at the top checks the margin that the partition leaves.
