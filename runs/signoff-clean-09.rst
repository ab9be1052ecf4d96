signoff-clean-09: make signoff of release 2.2 from a clean checkout of d432be3
==============================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=6`` ran in a fresh clone of
``d432be3`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder, from 20:12 to 21:33. Nothing was recorded or changed
between its start and its verdicts. The figures of ``runs/signoff.csv``
were recorded before it from a build of ``65989be``, with the same sources
and thread count (commit ``d432be3``), and both final DEFs of that build
are identical to this run's.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    tracker: power_mw=17.995 setup_slack_ns=0.024771 hold_slack_ns=0.013948 cell_area_um2=4159.6 ir_drop_pct=0.334
    cpr_top: power_mw=159.39 setup_slack_ns=0.063907 hold_slack_ns=0.008535 cell_area_um2=5566.2 ir_drop_pct=1.014

The partition's setup slack is taken with 40 ps of setup uncertainty on
``clk_core``, 10 ps more than in release 2.1.

Mutants: partition 29 of 30 (one more set aside by the command's rule) and
18 of 20 control (one more proved equivalent), survivors 15, 95 and 108,
as in release 2.1, answered by ``make mutant-catch``, ``make strobe-check``
and ``make mutant-proof``. Top 28 of 30 and 19 of 20 control, survivors
13, 17 and 109. Survivors 17 (the delay's write address) and 109 (the
refiner's enable pipeline) are caught by ``make mutant-catch``. Survivor 13
is new: the enable's rise in ``u_tracker_7`` stuck at 0, which the
``enable_restart`` test did not see because it enabled lane 3 only. The
test now enables every lane in turn and fails on that mutant, put into
every partition, on each lane (commit ``16c8b1a``, after this run).
Coverage 98.8% of lines and 98.3% of branches in the partition, 99.3% and
99.0% at the top.

Own checks
----------

Every own check and bad case returned 0, but the new channel check, which
is open on its pending row::

    utilization 0.520, die 66.74 x 133.38 um          (floorplan, planned 0.520 +/- 0.005)
    flat func slow: setup WNS 0.025 ns, TNS 0.000 ns, hold WNS 0.019 ns: pass
    flat func fast: setup WNS 0.359 ns, TNS 0.000 ns, hold WNS 0.009 ns: pass
    flat shift slow: setup WNS 0.188 ns, TNS 0.000 ns, hold WNS 0.007 ns: pass
    flat shift fast: setup WNS 0.577 ns, TNS 0.000 ns, hold WNS 0.012 ns: pass
    insertion delay: max 505.0 ps, min 400.0 ps early, skew 46.3 ps
    clk_to_eq, clk_to_dm: 164.6 to 188.2 ps
    VT SHARE PASS: cpr_top 8.30%, tracker 0.00%, overall 1.19%
    scan shift PASSED: 4 chains, 2800 flops, 956 cycles at 10.0 ns
    PLL release: 18 hclk cycles after scan_mode fell, 0 setting rule violations
    top scan shift PASSED: 36 chains, 27806 flops, 42250 bits compared, 1945 cycles at 10.0 ns
    model check passed: 4 arcs within 5 ps of flat timing (largest 0.5 ps)
    FIGURE estimate_round_trip_cycles 25, FIGURE dd_loop_cycles 7
    1f68c2b top: RELEASE MATCH PASS cycles=600073 compared=1212160
    1f68c2b tracker: RELEASE MATCH PASS cycles=1200000 compared=1199991
    ec5d25e top: RELEASE MATCH PASS cycles=600073 compared=1212160
    ec5d25e tracker: RELEASE MATCH PASS cycles=1200000 compared=1199991
    mutant_delay_address mutant: RELEASE MATCH FAILED at 326371250 ps (core cycle 322703, scan_en 0): port ahb_hrdata
    mutant_refiner_enable mutant: RELEASE MATCH FAILED at 36256750 ps (core cycle 35874, scan_en 0): port sym_out_valid
    mutant_window_reset mutant: RELEASE MATCH FAILED at 1793000 ps (partition cycle 1792, scan_en 0): port est_out_block
    top-check-channels: open (halo_channel: 17.8 um ...)     channels: above the PLL halo 17.77 um

The partition's LEF abstract is byte for byte the one built from release
2.1's sources. The top's abstract was not compared with release 2.1's.

Against release 2.1 the top's setup, the power and the top's SLVT share
improved. The latest insertion (505.0 against 492.2 ps), the skew (46.3
against 44.4 ps), flat hold at FF (+0.007 and +0.009 ns against +0.010 and
+0.012) and the partition's drop (0.33% against 0.30%) came out worse,
within their limits. They were not traced.

Sign-off again on the final testbench
-------------------------------------

After the testbench change of ``16c8b1a`` the command ran again on both
levels of this build, whose layout that commit does not touch (21:33 to
22:13, the partition into ``build/signoff/tracker-final`` and the top into
``build/signoff/cpr_top-final``, the top's level check on this run's
partition report). ``make strobe-check``, which runs every bench run, and
its bad case passed on that commit::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults

Mutants: partition as above (survivors 15, 95, 108), top 29 of 30 and 19
of 20 control, survivors 17 and 109, so survivor 13 is caught. The other
own checks were not run again, since none of them reads the changed test.
``make handoff`` then collected 28 files from this build.

Not run here: CI (run separately on ``2a2e93f``, passed) and the release
runs.
