signoff-clean-04: make signoff from a clean checkout of d3bc36a
================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=4`` ran in a fresh clone of
``d3bc36a`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder. It took 1 h 32 min (11:40 to 13:12) and ended with exit
status 2.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tracker_eco (not signed off): 30 passed; failed: design; not applicable: antenna, levels, faults
            fail bench/runs: 14 runs (at most 12)
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL cpr_top_eco (not signed off): 30 passed; failed: design, levels; not applicable: antenna, faults
            fail bench/runs: 14 runs (at most 12)
            fail tracker: build/signoff/tracker_eco/report.json says FAIL

The two runs that ``d3bc36a`` added (``window_clears`` and
``timer_restarts``, run mutants-03) made 14 bench runs, and the locked
limits allow at most 12 a configuration. The top's level check failed only
because the partition's report said FAIL. Every other check passed at both
ECO levels, the record included: the layouts and figures are those of
signoff-clean-03 to the figure (top setup +1.3 ps at SS, hold +4.6 ps at FF,
231.9 mW; partition +29.4 ps, +8.3 ps, 26.2 mW).

With the two runs, sign-off's mutation test of ``cpr_top_eco`` caught 29
of 30 (one more proved equivalent) and 20 of 20 of the control draw: mutants
27 and 103 of signoff-clean-03 were caught, and only 17, the equivalent reset
value of the delay line's write address, survived. The partition's ECO kept
mutant 20 (equivalent after reset, run mutants-02) and the control mutant of
the framing check's strobe (plan, section Known limits).

Commit ``a588a77`` folds both sequences into the ``phase_step`` run, so the
bench keeps 12 runs; a scratch build with each mutant forced fails
``phase_step`` there too (run mutants-03).

Own checks
----------

Every own check and bad case passed, with the same figures as in
signoff-clean-03 (ECO flat timing setup +0.001 ns at SS, hold +0.005 ns at
FF; insertion 475.8 ps, skew 60.1 ps; model check within 1.6 ps; top scan
shift 36 chains, 29,414 flops).

Checks of a588a77 on this build
-------------------------------

In a checkout of ``a588a77`` with ``build/`` linked to this run's build and
the patches applied again (``make eco-source``, which leaves the layouts'
stamps unchanged), ``signoff run --only design,bench`` passed at both ECO
levels::

    cpr_top_eco: PASS design 14 of 14, PASS bench 17 of 17; SIGNOFF PARTIAL
      bench_phase_step_recovery_cycles=104 bench_phase_step_late_errors=0
    tracker_eco: PASS design 14 of 14, PASS bench 15 of 15; SIGNOFF PARTIAL
      bench_phase_step_recovery_cycles=111 bench_phase_step_late_errors=0

The other checks, the mutation test among them, were not run on it.

Not done
--------

No clean run of ``a588a77`` was made in this session, so neither ECO
configuration has a SIGNOFF PASS from a clean checkout, the release runs of
release 1.1 were not made on a passing build, and ``make eco-handoff`` was
not run. The release run of ``signoff/cpr_top_eco.toml --release`` on the
build of signoff-clean-03 (commit ``e157bcd``, before the two runs) passed
(32 passed), as did ``signoff/tracker_eco.toml --release`` (31 passed).
