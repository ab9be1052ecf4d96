release-1.0: release runs and hand-off collection
=================================================

With ``signoff/pending`` empty and no ``tb/pending``, the sign-off command
ran with ``--release`` for each level on the build of run signoff-clean-01
(commit ``f53da2e``), in its clone brought to commit ``92e43a5``. Only
documents, run records and the pending list changed between the two, so no
stage was rebuilt. Both runs judged the same layouts and gave the same
figures as the clean run::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=27827 die_area_um2=8902.3 power_mw=25.186 setup_slack_ns=0.026659 hold_slack_ns=0.00934
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    figures: synth_cells=24877 die_area_um2=1.2888e+05 power_mw=222.82 setup_slack_ns=0.07521 hold_slack_ns=0.009953

Both reports carry ``"release": true`` with verdict PASS.

``make handoff`` then collected 28 files from the same build, each stage
stamp still matching its inputs. The manifest names the clone's commit at
collection time (``92e43a5``); the stage inputs are those of ``f53da2e``.
Excerpt::

    cpr_top/cpr_top.gds 104957648 46826173cbde8395... top-finish
    cpr_top/cpr_top.lef   8184818 b94e71d8ed4bea83... top-views
    cpr_top/cpr_top_ss.lib 558623 0e3ddf62fc6d81be... top-views
    cpr_top/cpr_top_func.sdc 547883 8eb31b317e86c5f9... handoff-sdc
    tracker/tracker.gds  38139492 a28e1bf25e8c4aad... finish
    tracker/tracker_ss.lib 1189772 8e5dc9765beab37f... views
    pll/cpr_pll.lef          4505 2c5145971bc1fa39... source

Each level's one SPEF goes out under the three corner names with the same
hash, since ASAP7 has one set of extraction rules.
