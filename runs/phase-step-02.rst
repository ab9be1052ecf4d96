phase-step-02
=============

The ``phase_step`` run (66 lasting steps, as in run phase-step-01) and the
other eleven testbench runs, on the patched RTL with the tapered fusion
steps and the model that follows the plan's text of them. All runs were made
in Verilator as sign-off builds the bench, seed 1, from the patches of
commits 081dadc (fusion stage in two cycles) and 5b73ae4 (three cycles).

Step 52
-------

The step that failed in phase-step-01, +90 degrees on lane 0 alone at block
cycle 32, was traced with prints in the fusion. Two earlier lone steps of
180 degrees (steps 20 and 42) and the all-lane step 43 had left lanes 3 and
7 holding the common phase alone (pivot lane 3, two lanes counted). Step 52
then put lane 0 at e of about -16,200 to -16,700 from the pivot, across the
count boundary at -16,384, so noise moved it in and out of n almost every
block, and the common phase swung by about 5,500 (30 degrees) for the rest of
the step::

    blk=58 counted=10001001 e0=-16261 count=3 sum=-16718 step=-5572
    blk=60 counted=10001000 e0=-16729 count=2 sum=9762  step=+4881

A counted lane's step now falls linearly from an eighth to a quarter turn
(plan, section Fusion), so that crossing the boundary moves ψ by the noise
over n. The same swing, smaller, had passed unseen in steps 8, 9, 30 and 31.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - phase-step-01 (patched)
     - Tapered steps
   * - steps failing
     - 1 of 66
     - 0 of 66
   * - wrong decisions after 384 cycles
     - 9
     - 0
   * - worst recovery (cycles)
     - 5,727 (step 52)
     - 111 (step 63, -150 degrees on all lanes)
   * - step 52: recovery, wrong decisions
     - 5,727, 96
     - 15, 87 (lane 0 only)
   * - wrong decisions in all 66 steps
     - 30,827
     - 30,785

::

    FIGURE phase_step_recovery_cycles 111
    FIGURE phase_step_late_errors 0
    NOTE phase_step reading plan: 0 mismatches

Some passing steps got worse within the bound. Lane 0 returning alone costs
the other lanes more: step 36 (-120 degrees) now recovers in 103 cycles
(8 before) with 127 wrong decisions (53), and step 54 (-90 degrees) has 309
(89). The design review's taper round traces this to the pivot, which the
rule leaves to lane order (plan, section Known limits).

The split of the fusion stage into two and then three cycles left every
output equal: the runs of both builds gave the same FIGURE, mismatch and
verdict lines, once the model's estimate arrival was moved with it (17, then
18 cycles). Every run passed with 0 mismatches against the model: workload,
gaps, framing, violation, window, slip, ahb, lock, resets, idle, drift and
phase_step. The latency probe on the three-cycle RTL gave an estimate round
trip of 25 cycles (limit 32) and a decision-directed loop of 7 (limit 9).

Not run: other seeds.
