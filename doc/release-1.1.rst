Release 1.1
===========

Release 1.1 carries the fix for lasting phase steps (plan, section Phase
steps) into release 1.0's layouts as a functional ECO at both levels. One
``make signoff`` from a clean checkout of commit ``805f4ba`` (run
signoff-clean-05) rebuilt release 1.0 unchanged and the ECO on its routed
databases, and gave SIGNOFF PASS on all four configurations (``tracker``,
``cpr_top``, ``tracker_eco``, ``cpr_top_eco``) and on every own check. The
release runs of the sign-off command on both ECO configurations passed on
that build (run release-1.1).

What changed
------------

Release 1.0's loops could stay off lock after a lasting phase step: 62 of
the 66 steps of the ``phase_step`` run failed, and the first, +30 degrees on
one lane, never recovered (run phase-step-01). Three causes were found:

- the refiner took a step up first and gave it back while the pilot phase
  followed, and met false lock points of 16QAM near 26 degrees on the way,
  which the quarter-turn slip correction could not leave;
- the block phase chose the branch of its half angle nearest the previous
  angle, which is ambiguous at a step of 90 degrees and wrong at 180, so the
  window sum cancelled;
- the fusion turned a lane that had moved more than a quarter turn by itself
  to the other branch, so its negated matrix spoiled its neighbours'
  smoothing.

The refiner now corrects by the pilot's measured angle outside a dead zone,
the block phase takes its branch from the window sum, and the fusion keeps
each present lane's branch, takes steps around a pivot lane and tapers lanes
that moved alone (plan, sections Block phase, Fusion and Phase steps).
After a step, decisions are right again within 384 cycles and stay so for
100 blocks.

.. list-table::
   :header-rows: 1

   * - ``phase_step`` run
     - Release 1.0
     - Release 1.1
   * - steps failing
     - 62 of 66 (phase-step-01)
     - 0 of 66
   * - worst recovery
     - never (6,592 cycles and more)
     - 111 cycles (partition bench), 104 cycles (top bench)
   * - wrong decisions after 384 cycles
     - 3,106,288
     - 0

The ECO at both levels kept ports, pins, pin order and outline, and no old
cell moved:

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - ``tracker``
     - ``cpr_top``
   * - cells added
     - 10,420
     - 6,474
   * - cells removed
     - 4,848
     - 1,684
   * - cells resized
     - 58
     - 14
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 20,367
     - 13,389

Measured targets
----------------

From run signoff-clean-05 (commit ``805f4ba``), release 1.0's in brackets
(run signoff-clean-01).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (1.0)
   * - Setup and hold, func and shift, SS with 5% OCV, hold at FF
     - no negative slack
     - partition +0.029 / +0.008 ns (+0.027 / +0.009), top +0.001 / +0.005
       ns (+0.075 / +0.010), flat +0.001 / +0.005 ns (+0.016 / +0.009)
   * - Clock insertion and skew over both levels
     - 600 ps, 100 ps
     - 475.8 ps, 60.1 ps (438.7, 33.4)
   * - ``clk_to_eq``, ``clk_to_dm``
     - 150 to 200 ps
     - 170.7 to 195.8 ps
   * - Estimate round trip, decision-directed loop
     - 32 cycles, 9 cycles
     - 25 cycles, 7 cycles (23, 7): the pivot and the steps from it add two
       cycles
   * - Throughput
     - 2.0 symbols a cycle a lane
     - 2.0
   * - Static IR drop
     - 0.5% partition, 1.5% top
     - 0.30%, 1.04% (0.30%, 1.01%)
   * - SLVT share
     - 28%
     - 10.72% top, 10.51% partition (8.86%, 0%)
   * - Die area
     - 9,400 and 130,500 um2
     - 8,902 and 128,881 um2 (unchanged)
   * - Power on the workload, TT
     - none set
     - 231.9 mW (222.8)

What is delivered
-----------------

``make eco-handoff`` collects the same set of views as release 1.0's
``make handoff`` (GDS, LEF, Liberty at SS, TT and FF, gate netlist, SPEF,
SDC for func and shift, the PLL's views) from the ECO's databases of both
levels into ``build/eco/handoff``, with a manifest of size, SHA-256, make
target and commit: 28 files from the build of signoff-clean-05 (run
release-1.1). The integration notes say what changed for the chip:
the views' contents, not the pins or the outline.

Known limits
------------

- The top's setup slack at SS is +1.3 ps, and hold at FF +4.6 ps: the ECO
  closes with little to spare.
- The pivot of the fusion is chosen by distance from the previous common
  phase, not by the number of lanes near it; after some sequences of lone
  and all-lane steps the common phase carries the noise of one to three
  lanes, and the taper makes it depend on which lane is the pivot (plan,
  section Known limits). No run makes the step that shows the second.
- With W = 1 a step of about 180 degrees can leave a lane alternating
  between branches until its window is cleared; use W of 2 or more.
- Sign-off's mutation test in run signoff-clean-05: partition 29 of 30 and
  19 of 20 control, top 29 of 30 (one more proved equivalent) and 20 of 20
  control. The survivors are partition mutant 20 (equivalent after reset,
  proved by ``make eco-mutant-proof``), the control mutant of the framing
  check's block strobe (mutant 95 in release 1.0, 96 here), which needs two
  strobes in a row that ``make strobe-check`` asserts never come, and top
  mutant 17 (equivalent: it rotates the rows of the delay line).
- The subsystem's Liberty model has no arc for the core clock, as in
  release 1.0.

What was not checked
--------------------

As in release 1.0: the rule deck runs on a sample of each die's windows, the
partition's RTL check rests part of its compare points on random cycles,
the SRAMs have typical-only views, the PLL is a black box, and there is no
LVS deck for ASAP7 beyond the command's trace of metal and vias to the
cells' pins.
