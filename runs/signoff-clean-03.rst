signoff-clean-03: make signoff from a clean checkout, the top's ECO included
=============================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=4`` ran in a fresh clone of
``cac6f0a`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder. It built both levels of release 1.0, the partition's ECO
and the top's ECO from the sources, ran the sign-off command on the four
configurations and then every own check with its bad case. It took 1 h 43 min
(09:25 to 11:08) and ended with exit status 2, for the one failure below.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tracker_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL cpr_top_eco (not signed off): 31 passed; failed: record; not applicable: antenna, faults
            error run: runs/signoff.csv has no row for cpr_top_eco: run once with --record, and commit it
    figures: bench_phase_step_recovery_cycles=104 bench_phase_step_late_errors=0 synth_cells=27824
             cell_area_um2=5516.6 power_mw=231.91 setup_slack_ns=0.001286 hold_slack_ns=0.004593

The top's ECO had never been recorded. ``signoff run
signoff/cpr_top_eco.toml --record -j 4`` on this build gave SIGNOFF PASS
(31 passed, record not applicable) and wrote its 17 figures, committed in
``e157bcd``. ``signoff run --release`` on ``signoff/tracker_eco.toml`` on
this build, from that commit, also passed (31 passed).

The mutation test of ``cpr_top_eco`` caught 28 of 30 mutants (one more
proved equivalent) and 19 of 20 of the control draw, above both bars. Two of
the survivors were in reach of the bench and got runs of their own (run
mutants-03, commit ``d3bc36a``).

Own checks
----------

Every own check and every bad case passed (exit status 0), on release 1.0's
databases and on the ECO's. On the ECO's::

    flat func slow: setup WNS 0.001 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat func fast: setup WNS 0.368 ns, TNS 0.000 ns, hold WNS 0.005 ns: pass
    flat shift slow: setup WNS 0.256 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat shift fast: setup WNS 0.595 ns, TNS 0.000 ns, hold WNS 0.005 ns: pass
    clock targets met: insertion 475.8 <= 600.0 ps, skew 60.1 <= 100.0 ps
    clk_to_eq: 170.7 to 195.8 ps, clk_to_dm: 170.7 to 195.8 ps: pass
    top scan shift PASSED: 36 chains, 29414 flops, 40642 bits compared, 1945 cycles at 10.0 ns
    scan shift PASSED: 4 chains, 3001 flops, 1007 cycles at 10.0 ns
    VT SHARE PASS: SLVT at most 28% on every level
    KEEPOUT PASS: u_pll keep-out ... no cells, no other shapes on M1-M7 or V1-V6 ... (abridged)
    model check passed: 4 arcs within 5 ps of flat timing, 1 not in the model with the reason given
    PROBE PASS; XCHECK PASS; strobe check: PASS for each run (one line each, abridged)

The model check's arcs: ``sym_in_data`` setup -0.5 ps, ``sym_out_data``
clk_to_q +0.7 ps, ``hrdata`` clk_to_q -0.4 ps, ``hwdata`` setup +1.6 ps.

Release 1.0's databases came out as in signoff-clean-01 and -02 to the
figure (flat setup +0.016 ns, hold +0.009 ns; insertion 438.7 ps, skew
33.4 ps).
