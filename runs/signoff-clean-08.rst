signoff-clean-08: make signoff of release 2.1 from a clean checkout of 6365f2c
==============================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=6`` ran in a fresh clone of
``6365f2c`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder, from 08:18 to 09:19. Nothing was recorded or changed
between its start and its verdicts; the figures of ``runs/signoff.csv`` were
recorded before it, from a build of ``8084e30`` with the same sources and
thread count (commit ``6365f2c``).

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    tracker: power_mw=18.022 setup_slack_ns=0.030191 hold_slack_ns=0.011631 cell_area_um2=4142.9 ir_drop_pct=0.295
    cpr_top: power_mw=159.69 setup_slack_ns=0.048222 hold_slack_ns=0.008906 cell_area_um2=5600.3 ir_drop_pct=1.014

Mutants: partition 29 of 30 (one more set aside by the command's rule: a
gate's test enable stuck at 1, which changes only scan mode) and 18 of 20
control (one more proved equivalent), survivors 15, 95 and 108; top 29 of
30 (one more proved equivalent) and 19 of 20 control, survivors 18 and 108.
Each is answered outside the testbench: partition 15 (the window gates
without reset), top 18 (the delay's write address reset 32) and top 108
(the refiner's enable pipeline without reset) by ``make mutant-catch``,
partition 95 by ``make strobe-check``, partition 108 (``previous_angle``)
by ``make mutant-proof``. Coverage 98.8% of lines and 98.3% of branches in
the partition, 99.3% and 98.8% at the top.

Own checks
----------

All 39 own checks and bad cases returned 0::

    utilization 0.519, die 66.74 x 133.38 um          (floorplan, planned 0.520 +/- 0.005)
    flat func slow: setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.036 ns: pass
    flat func fast: setup WNS 0.373 ns, TNS 0.000 ns, hold WNS 0.012 ns: pass
    flat shift slow: setup WNS 0.199 ns, TNS 0.000 ns, hold WNS 0.026 ns: pass
    flat shift fast: setup WNS 0.577 ns, TNS 0.000 ns, hold WNS 0.010 ns: pass
    insertion delay: max 492.2 ps, min 390.3 ps early, skew 44.4 ps
    clk_to_eq, clk_to_dm: 159.3 to 182.5 ps
    VT SHARE PASS: cpr_top 9.39%, tracker 0.00%, overall 1.36%
    scan shift PASSED: 4 chains, 2800 flops, 956 cycles at 10.0 ns
    top scan shift PASSED: 36 chains, 27807 flops, 42249 bits compared, 1945 cycles at 10.0 ns
    model check passed: 4 arcs within 5 ps of flat timing (largest 0.8 ps)
    FIGURE estimate_round_trip_cycles 25, FIGURE dd_loop_cycles 7
    1f68c2b top: RELEASE MATCH PASS cycles=600051 compared=1222160
    1f68c2b tracker: RELEASE MATCH PASS cycles=1200000 compared=1199991
    ec5d25e top: RELEASE MATCH PASS cycles=600051 compared=1222160
    ec5d25e tracker: RELEASE MATCH PASS cycles=1200000 compared=1199991
    mutant_delay_address mutant: RELEASE MATCH FAILED at 56141250 ps (core cycle 55098, scan_en 0): port ahb_hrdata
    mutant_refiner_enable mutant: RELEASE MATCH FAILED at 17599750 ps (core cycle 17449, scan_en 0): port sym_out_valid
    mutant_window_reset mutant: RELEASE MATCH FAILED at 1793000 ps (partition cycle 1792, scan_en 0): port est_out_block
    power rates: 124 clock gates and 16 SRAMs, bench test workload, ... BENCH PASS

The partition's LEF abstract and the top's LEF abstract are byte for byte
those of release 2.0 (run signoff-clean-07).

Against release 2.0, setup and hold improved at both levels and flat, the
power fell to 18.02 mW a partition and 159.69 mW in all, and the
partition's drop to 0.295%. Three figures came out worse, within their
limits: the top's SLVT share (9.39% against 6.64%), the latest insertion
(492.2 against 484.0 ps) and the skew (44.4 against 40.3 ps); run area-02
gives the cause as we read it. On the workload the interpolator's sum gate
passes every edge (duty 1.0), so it saves area and power only in gaps.

Not run here: CI (run separately on ``6365f2c``, passed), the release runs
and the hand-off (run release-2.1).
