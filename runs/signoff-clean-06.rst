signoff-clean-06: make signoff of release 2.0 from a clean checkout of 003771a
==============================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=4`` ran in a fresh clone of
``003771a`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder, from 00:55 to 02:34 (1 h 39 min). Both levels gave
SIGNOFF PASS with the power goals met and the record compared, and every
own check passed but one bad case. The run ended with exit status 2 for
that case.

Before it, the same commit's design (``9e5e7ed``, which differs only in the
record file) was built at the same thread count and signed off with
``signoff run --record`` at both levels, both SIGNOFF PASS, to write the new
figures to ``runs/signoff.csv``. Release 1.1's rows had no ``phase_step`` or
power figures of release 2.0, so the record check would have failed. The
layouts of that build and of this run are identical (the top's final DEF
compares equal).

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    tracker: power_mw=18.763 setup_slack_ns=0.028495 hold_slack_ns=0.009818 synth_cells=29879
      cell_area_um2=4451.2 bench_phase_step_recovery_cycles=111 bench_phase_step_late_errors=0
    cpr_top: power_mw=165.69 setup_slack_ns=0.022442 hold_slack_ns=0.005473 synth_cells=27884
      cell_area_um2=5843.3 bench_phase_step_recovery_cycles=104 bench_phase_step_late_errors=0

Mutants: partition 30 of 30 and 18 of 20 control (one more proved
equivalent in each), survivors 95 (framing strobe) and 107
(``previous_angle`` behind the window gate); top 29 of 30 (three more
proved equivalent) and 20 of 20 control (two more), survivor 17 (delay line
reset). Coverage 98.8% of lines and 98.0% of branches in the partition,
99.3% and 98.6% at the top.

Own checks
----------

::

    flat func slow: setup WNS 0.018 ns, TNS 0.000 ns, hold WNS 0.028 ns: pass
    flat func fast: setup WNS 0.359 ns, TNS 0.000 ns, hold WNS 0.005 ns: pass
    flat shift slow: setup WNS 0.195 ns, TNS 0.000 ns, hold WNS 0.010 ns: pass
    flat shift fast: setup WNS 0.582 ns, TNS 0.000 ns, hold WNS 0.010 ns: pass
    clock gates: 68, each passing the func clock (and the shift clock)
    insertion delay: max 506.7 ps, min 403.2 ps early, skew 43.2 ps
    clk_to_eq: 159.9 to 183.1 ps; clk_to_dm: 160.0 to 183.2 ps
    VT SHARE PASS: cpr_top 6.45%, tracker 0.00%, overall 0.92%
    top scan shift PASSED: 36 chains, 29415 flops, 0 PLL setting rule violations
    model check passed: 4 arcs within 5 ps of flat timing (largest 0.8 ps)
    FIGURE estimate_round_trip_cycles 25, dd_loop_cycles 7; XCHECK PASS
    top: RELEASE MATCH PASS cycles=600097; tracker: RELEASE MATCH PASS cycles=1200000
    power rates: 68 clock gates and 16 SRAMs
    mutant-proof: both proofs PASS; clock-order, strobe-check, keep-out: pass

Every other bad case failed as it must. ``top-check-keepout-bad`` did not
pass: its damaged copy must show three named offences, and the check named
two. The case moves the M5 wire on the PLL's reference pin out of the pin
window, and it looked for that wire on the net ``ref_clk``. Since the top's
tree is built from the clocks (run gating-01), the tree builder puts one
buffer on ``ref_clk`` beside the pin window, so the pin's wire belongs to
``clknet_0_ref_clk``, and the case moved nothing there. The check itself
failed on the damaged copy, with the two offences it was given. Commit
``a53f7a5`` makes the case find the net on the PLL's pin and stop when it
moves no wire. Run on this build afterwards, the check names all three::

    keepout: cell u_pll_control.lock_lost$_DFF_P_ (SDFHx1_ASAP7_75t_R) at 281.440 19.980 282.790 20.250
    keepout: wire of rst_n on M4 at 335.428 26.784 342.452 26.808
    keepout: wire of clknet_0_ref_clk on M5 at 336.428 40.036 336.452 50.140
    KEEPOUT FAIL: 3 offences around u_pll (cells 1, other shapes 2, unwired pin nets 0)

A second clean run from the fixed commit (signoff-clean-07) was started to
confirm the whole set.

Pins
----

The hand-off of this build (``make handoff``, 28 files) showed that the
fresh layouts had placed the pins anew: 341 of the partition's 444 pins and
1,144 of the top's 1,228 stood elsewhere than in release 1.1's abstracts,
although outlines, pin names and their order were the same. The pin placer
had followed release 1.0's rules on a changed netlist. That breaks the
chip's integration, so this build is not released. Commit ``1f68c2b``
places every pin from tables written from release 1.0's final DEFs; the
partition's pins then equal release 1.1's and the top's LEF abstract is
byte for byte release 1.1's. The partition's release run on this build
passed (``signoff run --release``, 29 items); the top's was stopped.
Run signoff-clean-07 signs off the fixed commit.
