signoff-clean-05: make signoff from a clean checkout of 805f4ba
================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=4`` ran in a fresh clone of
``805f4ba`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder. It took 1 h 50 min (15:58 to 17:48) and ended with exit status 0.
An earlier start of the same commit was cut off by a restart of the
machine after the ``tracker`` and ``tracker_eco`` configurations had passed;
nothing of it was kept, and this run began again from an empty folder.

The commit differs from signoff-clean-04's (``d3bc36a``) by ``a588a77``,
which folds the ``window_clears`` and ``timer_restarts`` sequences into the
``phase_step`` run so that the bench keeps 12 runs, and by documents.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tracker_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS cpr_top_eco: 32 passed; not applicable: antenna, faults

Figures of the ECO configurations (release 1.0's were those of
signoff-clean-01 to the figure)::

    tracker_eco: bench_dd_loop_cycles=7 bench_phase_step_recovery_cycles=111
      bench_phase_step_late_errors=0 synth_cells=29704 cell_area_um2=4642.5
      power_mw=26.197 setup_slack_ns=0.029391 hold_slack_ns=0.008319
    cpr_top_eco: bench_dd_loop_cycles=7 bench_phase_step_recovery_cycles=104
      bench_phase_step_late_errors=0 synth_cells=27824 cell_area_um2=5516.6
      power_mw=231.91 setup_slack_ns=0.001286 hold_slack_ns=0.004593

Frozen check against release 1.0's routed databases (ports, pins, pin
order, outline and placement: 0 changes each)::

                      tracker   cpr_top
    cells added        10,420     6,474
    cells removed       4,848     1,684
    cells resized          58        14
    cells moved             0         0
    nets routed again  20,367    13,389

Before and after the ECO, in this run (release 1.0's configuration against
the ECO's; ``phase_step`` before the fix from run phase-step-01)::

                              tracker            cpr_top
    setup slack, SS           +26.7 -> +29.4 ps  +75.2 -> +1.3 ps
    hold slack, FF             +9.3 ->  +8.3 ps  +10.0 -> +4.6 ps
    power, TT                 25.19 -> 26.20 mW  222.8 -> 231.9 mW
    phase_step steps failing  62 of 66 -> 0 of 66 (top bench)
    worst recovery            never -> 111 cycles (partition), 104 cycles (top)
    late wrong decisions      3,106,288 -> 0

The layouts are those of signoff-clean-03 and -04 to the figure: no stage
input of the layout changed since ``e157bcd``.

Mutation test
-------------

::

    tracker       all 30 of 30, control 19 of 20   survivor 95 (control)
    tracker_eco   all 29 of 30, control 19 of 20   survivors 20 (all), 96 (control)
    cpr_top       all 29 of 30 (+1 equivalent), control 20 of 20 (+1 equivalent)   survivor 17
    cpr_top_eco   all 29 of 30 (+1 equivalent), control 20 of 20 (+1 equivalent)   survivor 17

With the sequences inside ``phase_step`` the top's ECO kept the catches of
signoff-clean-04 (mutants 27 and 103 of signoff-clean-03 are not among the
survivors). Survivor 17 is the reset value of the delay line's write
address, which rotates the rows of the delay line and is equivalent.
Survivor 20 of the patched partition inverts the sign bit of the window sum
X; ``make eco-mutant-proof`` proves it equivalent after reset (run
mutants-02). Survivors 95 and 96 are the same mutant of the framing check's
block strobe in the two partitions (plan, section Known limits); ``make
strobe-check`` asserts on every testbench run that the strobe never comes
two cycles in a row.

Own checks
----------

All 44 entries of ``build/signoff/summary.txt`` are 0: the four
configurations' verdicts, every own check and every bad case (which passes
only when its check fails on the bad input), on release 1.0's databases and
on the ECO's. On the ECO's::

    flat func slow: setup WNS 0.001 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat func fast: setup WNS 0.368 ns, TNS 0.000 ns, hold WNS 0.005 ns: pass
    flat shift slow: setup WNS 0.256 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat shift fast: setup WNS 0.595 ns, TNS 0.000 ns, hold WNS 0.005 ns: pass
    clock targets met: insertion 475.8 <= 600.0 ps, skew 60.1 <= 100.0 ps
    clk_to_eq: 170.7 to 195.8 ps, window 150 to 200 ps: pass
    top scan shift PASSED: 36 chains, 29414 flops, 40642 bits compared, 1945 cycles at 10.0 ns
    scan shift PASSED: 4 chains, 3001 flops, 1007 cycles at 10.0 ns
    VT SHARE PASS: SLVT at most 28% on every level
    KEEPOUT PASS: u_pll keep-out ... 24 pin nets with 24 M5 wires in the window, no cells,
      no other shapes on M1-M7 or V1-V6 ... (abridged)
    model check passed: 4 arcs within 5 ps of flat timing, 1 not in the model with the reason given
    ECO equivalence: EQUIVALENT; mutant 20 proof: PASS
    PROBE PASS; XCHECK PASS; strobe check: PASS for each of the 12 runs

Release 1.0's databases gave the figures of signoff-clean-01 (flat setup
+0.016 ns, hold +0.009 ns; insertion 438.7 ps, skew 33.4 ps).

Release
-------

With every configuration passing, ``signoff/pending`` stays empty. The
release runs and the hand-off collection on this build are in run
release-1.1.
