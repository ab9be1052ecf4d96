release-1.1: release runs and hand-off collection
=================================================

With ``signoff/pending`` empty and no ``tb/pending``, the sign-off command
ran with ``--release`` on both ECO configurations, side by side with four
jobs each, on the build of run signoff-clean-05 (commit ``805f4ba``), in its
clone brought to commit ``15d1385``. Only documents and run records changed
between the two, so no stage was rebuilt. Both runs judged the same layouts
and gave the same figures as the clean run::

    SIGNOFF PASS tracker_eco: 31 passed; not applicable: antenna, levels, faults
    figures: bench_phase_step_recovery_cycles=111 bench_phase_step_late_errors=0
      synth_cells=29704 power_mw=26.197 setup_slack_ns=0.029391 hold_slack_ns=0.008319
    SIGNOFF PASS cpr_top_eco: 32 passed; not applicable: antenna, faults
    figures: bench_phase_step_recovery_cycles=104 bench_phase_step_late_errors=0
      synth_cells=27824 power_mw=231.91 setup_slack_ns=0.001286 hold_slack_ns=0.004593

Both reports carry ``"release": true`` with verdict PASS and nothing not
run. Both began at 17:52; the partition's run ended at 18:32, the top's at
18:57.

``make eco-handoff`` then collected 28 files and the manifest into
``build/eco/handoff`` from the same build in 14 s; of the stages it ran only
the hand-off SDC, as release 1.0's ``make handoff`` did, and every other
stage stamp still matched its inputs. The manifest names the clone's commit
at collection time (``15d1385``); the stage inputs are those of
``805f4ba``. Excerpt::

    cpr_top/cpr_top.gds     123823732 344b89d1a71ee280... top-finish
    cpr_top/cpr_top.lef       8184818 b94e71d8ed4bea83... top-views
    cpr_top/cpr_top_ss.lib     551926 af7f681f375b70cd... top-views
    cpr_top/cpr_top_func.sdc   552869 c3e5c6af61c321cd... handoff-sdc
    tracker/tracker.gds      45947710 be0b5be565447302... finish
    tracker/tracker.lef         72470 ced7ce90a6679000... views
    tracker/tracker_ss.lib    1186143 15b07a87fae17e11... views
    pll/cpr_pll.lef              4505 2c5145971bc1fa39... source

Against release 1.0's hand-off (run release-1.0): the top's LEF abstract,
written again from the ECO's layout, is byte for byte the same file
(``b94e71d8...``), since its pins, outline and blockages did not change.
The partition's LEF differs by two obstruction rectangles over the whole
die on the SLVT implant layers (``SLVTN``, ``SLVTP``), since the ECO's
partition holds SLVT cells and release 1.0's held none. Every other view
differs in content. Each level's one SPEF goes out under the three corner
names with the same hash, as in release 1.0.
