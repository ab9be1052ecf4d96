signoff-clean-07: make signoff of release 2.0 from a clean checkout of 1f68c2b
==============================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=6`` ran in a fresh clone of
``1f68c2b`` beside the project's locked limits, with ``build/`` a link to an
empty cache folder, from 02:47 to 04:00. The commit differs from
signoff-clean-06's by the pin tables (every pin where release 1.0 put it)
and the fixed keep-out bad case.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cpr_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
    FAIL  record       18 of 19 items passed
            fail cell_area_um2: 5493.4, recorded as 5843.3 (within 117)
    tracker: power_mw=18.675 setup_slack_ns=0.0237 hold_slack_ns=0.009612 cell_area_um2=4458.9
    cpr_top: power_mw=164.84 setup_slack_ns=0.034422 hold_slack_ns=0.008221 cell_area_um2=5493.4

The top failed the record check alone. Its cell area fell from the 5,843.3
um2 recorded from signoff-clean-06's layout to 5,493.4 um2: with the pins in
release 1.0's places, which were chosen with the placement of a similar
netlist, the top needs fewer port buffers and less repair, and its setup
slack rose from +22.4 to +34.4 ps. Every other figure stayed within 2%. The
figure was recorded from this build with ``signoff run --record --only
placement`` (commit ``bb5d79d``), and the top's release run on this build
then passed (run release-2.0). No further clean run was made.

The partition's static drop rose from 0.29% to 0.48% against its share of
0.5%, although the pin tables changed no supply wire. Its cause was not
analysed, and the margin is small.

Mutants: partition 30 of 30 and 18 of 20 control (one more proved
equivalent in each), survivors 95 and 107; top 29 of 30 (three more proved
equivalent) and 20 of 20 control (two more), survivor 17. Coverage 98.8%
of lines and 98.0% of branches in the partition, 99.3% and 98.6% at the
top.

Own checks
----------

All 34 own checks and bad cases returned 0::

    flat func slow: setup WNS 0.014 ns, TNS 0.000 ns, hold WNS 0.023 ns: pass
    flat func fast: setup WNS 0.347 ns, TNS 0.000 ns, hold WNS 0.008 ns: pass
    flat shift slow: setup WNS 0.205 ns, TNS 0.000 ns, hold WNS 0.023 ns: pass
    flat shift fast: setup WNS 0.586 ns, TNS 0.000 ns, hold WNS 0.008 ns: pass
    insertion delay: max 484.0 ps, min 388.9 ps early, skew 40.3 ps
    clk_to_eq, clk_to_dm: 159.8 to 183.0 ps
    VT SHARE PASS: cpr_top 6.64%, tracker 0.00%, overall 0.88%
    top scan shift PASSED: 36 chains, 29415 flops, 0 PLL setting rule violations
    model check passed: 4 arcs within 5 ps of flat timing (largest 0.4 ps)
    KEEPOUT PASS, and its bad case names all three offences
    top: RELEASE MATCH PASS cycles=600097; tracker: RELEASE MATCH PASS cycles=1200000

``make handoff`` on this build collected 28 files with their manifest. The
top's LEF abstract is byte for byte release 1.1's, and the partition's
abstract has release 1.1's size, pins and pin order.
