phase-step-01
=============

The ``phase_step`` run applies 66 lasting phase steps in one simulation:
+-30, +-60, +-90, +-120, +-150 and 180 degrees, to one lane (0, 3, 7 or 4)
and to all lanes at once, at block cycles 9, 55 and 32, each followed by 100
blocks, with the workload's channel and W = 16. It counts wrong decisions
from one segment before a step's first output symbol and fails every step
with a wrong decision more than 384 cycles after it (plan, section Phase
steps). The run and the model that follows the revised plan are in
``eco/testbench.patch``. Both rows were run in Verilator as sign-off builds
the bench, seed 1, on commit d700779 with the patches of this commit.

Release 1.0
-----------

On the release 1.0 RTL the first step (+30 degrees on lane 0) never
recovers, so every later step starts off lock, and 62 of 66 steps fail::

    FIGURE phase_step_recovery_cycles 6633
    FIGURE phase_step_late_errors 3106288
    NOTE phase_step step 0: +30 degrees on lane 0 at block cycle 9: recovery 6592 cycles, ...

Each step was also run alone from lock in a scratch build of the bench (not
kept). Steps of +-30 degrees never recovered, on one lane or all (about 37%
of that lane's decisions wrong for the whole window), and nor did +-60 on one
lane. One-lane steps of 120 degrees or more left the lane and both
neighbours wrong. All-lane steps of 120 degrees or more recovered only after
735 to 951 cycles at block cycles 9 and 55, and 180 degrees needed 899 at 32.
20 of the 66 steps passed alone. Steps of +-25 degrees already stayed wrong,
where the loop settles on a false lock point of 16QAM, which the pilot's
quarter-turn correction could not leave.

Cause
-----

- The loop takes a step up first, and then gives it back while the pilot
  phase follows. On the way it meets false lock points near 26 degrees, and
  the quarter-turn slip correction cannot move it off them.
- The block phase chose the half angle's branch nearest the previous angle,
  which is ambiguous at a 90 degree step and wrong at 180 degrees (the half
  angle stays, the matrix changes sign), so the window sum cancelled for W
  blocks.
- The fusion turned a lane that moved more than a quarter turn by itself to
  the other branch, so its negated matrix cancelled its neighbours'
  smoothing, and all-lane steps at the wrap were split by noise.

Fix and result
--------------

The refiner corrects by the pilot's measured angle, on both polarizations,
outside a dead zone of 11.25 degrees. The block phase takes its branch from
the window sum. The fusion keeps each lane's branch while the lane stays
present, takes steps around a pivot lane and leaves lanes that moved alone
out of the common phase. On the patched RTL with the revised model, every
other run passes with 0 mismatches, and 65 of 66 steps pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Patched
   * - steps failing
     - 62 of 66
     - 1 of 66
   * - worst recovery of a passing step (cycles)
     - 6592 (none recover in the sequence)
     - 111 (-150 degrees, all lanes, block cycle 32)
   * - wrong decisions after 384 cycles
     - 3,106,288
     - 9

The step that still fails is +90 degrees on lane 0 alone at block cycle 32:
9 wrong decisions on lanes 1 and 5 to 7 about 5,700 cycles later. Lane 0 then
sits a quarter turn from the pivot, on the boundary of the count of the common
phase, so noise moves it in and out of n and the common phase by about 11
degrees from block to block. The run keeps the step as a listed miss. The
step was not fixed in this round.
