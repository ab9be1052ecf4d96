signoff-clean-02: make signoff from a clean checkout, with the ECO
===================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=4`` ran in a fresh clone of
``03cfb63`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder. It built both levels of release 1.0 and the partition's
ECO from the sources, tried the top's ECO, ran the sign-off command on the
four configurations side by side and then the own checks. It took 1 h 48 min
(23:34 to 01:22) and ended with exit status 2.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tracker_eco: 31 passed; not applicable: antenna, levels, faults
    figures: bench_phase_step_recovery_cycles=111 bench_phase_step_late_errors=0 synth_cells=29704
             cell_area_um2=4642.5 power_mw=26.197 setup_slack_ns=0.029391 hold_slack_ns=0.008319
    SIGNOFF FAIL cpr_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults
        fail tracker: no run of its own has judged this GDS; see 'signoff help levels'
        fail power_mw: 21.334, recorded as 222.82 (within 4.46)
    cpr_top_eco sign-off: no verdict

The release 1.0 levels came out as in signoff-clean-01 to the figure (setup
+0.027 and +0.075 ns, hold +0.009 and +0.010 ns), at 4 threads instead of 8.
The top's two failures came from running it beside the partition's sign-off:
its level check and the partitions' share of its power read the partition's
report, which did not exist yet. The same configuration was run again on
this build once the partition's report stood, and passed::

    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults

``signoff.mk`` now judges a top after its partition (commit a10e92a).

The top's ECO stage stopped: its detailed route ended with 720 violations
in the channel above the PLL's halo, and the repair on extracted routes
refused the layout (RCX-0577), so ``cpr_top_eco`` has no database and no
verdict (run eco-top-01).

.. list-table::
   :header-rows: 1

   * - Item
     - ``tracker_eco``
     - release 1.0 ``tracker``
   * - Setup, func, SS
     - +0.029 ns
     - +0.027 ns
   * - Hold, worst mode and corner
     - +0.008 ns
     - +0.009 ns
   * - Power on the workload, TT
     - 26.20 mW
     - 25.19 mW
   * - Cell area, utilization
     - 4,642.5 um2, 61.4%
     - 4,107.6 um2, 55.0%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Frozen figures
     - 10,420 cells added, 4,848 removed, 58 resized, 0 moved, 20,367 nets
       routed again
     - not applicable
   * - phase_step
     - recovery 111 cycles, 0 wrong decisions after 384
     - not run (release 1.0 fails it, run phase-step-01)

Own checks
----------

Every own check that the loop ran passed, and every bad case failed as it
must: floorplan and placement checks, scan shift of the partition and of the
top (36 chains), flat timing and clock targets, latency probe, four-state
reset check, SLVT share, keep-out, model check and strobe check on release
1.0, and on the partition's ECO ``eco-equiv`` (EQUIVALENT), ``eco-scan-shift``
and the bad cases of the ECO's scripts.

The ECO's own checks on the patched RTL and on the ECO's top were left out
of the loop by a fault in ``signoff.mk`` (the list was expanded before
``eco.mk`` defines it, fixed in commit 2b6afdb). The RTL checks were run
afterwards on this build: ``make eco-latency``, ``make eco-xcheck`` and
``make eco-strobe-check`` (all twelve runs, ``phase_step`` included) passed,
with a round trip of 25 cycles and a loop of 7. ``make eco-model-check`` and the
ECO's layout checks need the top's ECO database and cannot run.
