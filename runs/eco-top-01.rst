eco-top-01
==========

The fusion's patch (``eco/fusion.patch``) as an ECO on release 1.0's final
top database (``make eco-top``), with the partition's ECO views. Four
attempts were made at 4 threads in working copies, each from the commit
named, and stopped or failed before a routed database stood. The clean run
signoff-clean-02 repeats the third. Release 1.0's top had +74.8 ps of setup
and +10.7 ps of hold at the start of each attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Logic difference
     - Setup SS at placement
     - Routing
   * - 1 (patch of 0c45b93)
     - fusion stage in one cycle, new cells at density 0.70, then 0.50
     - 70 registers added, 314 changed, 9,165 new cells, 1,173 dead
     - synthesis alone missed 1 ns by 132 ps
     - global route left 5,127 tracks of overflow (0.70) and 5,771 (0.50);
       detailed route at 54,657 violations after three passes, stopped
   * - 2 (081dadc)
     - stage split in two cycles
     - 416 added, 382 changed, 5,078 new, 1,647 dead
     - -264.5 ps (``u_fusion.u_east.pivot_step_10``)
     - overflow 3,399 before rerouting; 4,732 violations and falling,
       stopped for attempt 3
   * - 3 (5b73ae4)
     - stage split in three cycles, the pivot in one of its own
     - 418 added, 382 changed, 4,306 new, 1,683 dead
     - -90.9 ps (``u_fusion.u_west.flip[0]``)
     - overflow 2,282; detailed route ended with 592 violations, and the
       repair on extracted routes stopped on 247 shorts (RCX-0577)
   * - 4 (5b73ae4 and a density cap, not kept)
     - new cells capped at 25% in the channel above the PLL's halo
     - 418 added, 382 changed, 4,373 new, 1,684 dead
     - -109.3 ps (``u_fusion.u_west.flip[0]``)
     - overflow 1,630; 3,141 violations and falling when it was stopped to
       free the cores for the clean run

Synthesis of the patched top met 1 ns in attempts 2 to 4 (3 ps to spare in
attempt 4, against 0 ps for release 1.0).

Cause
-----

The violations of attempt 3 lie between x = 260 and 360 um and y = 40 and
60 um (the horizontal congestion of attempt 1 peaked at (343.7, 50.2) with 33
wires on 3 tracks), in the channel above the PLL's halo. Release 1.0 placed
the fusion's core registers there: ``far_angle`` of both halves at x = 259 to
356 um, ``delta``, ``sum``, ``psi`` and ``reference`` of each half within
20 um of the halo. Every new fusion cone reads all eight lane angles, so its
cells settle in that channel, which already carried the exchange between the
halves. The remaining setup miss is the branch choice into ``flip``, a cone
that the patch changed (the kept branch), so it was copied whole, its lane
differences included, away from the registers that release 1.0 placed for
it.

What was not tried: fences that keep each half's new cells on its own side,
copying the lane differences from the layout's cells, and laying the fusion
out again, which the ECO rules out.
