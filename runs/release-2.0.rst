release-2.0: release runs and hand-off of release 2.0
=====================================================

On the build of run signoff-clean-07 (commit ``1f68c2b``, with the top's
cell area recorded in ``bb5d79d``), ``signoff run --release`` ran on both
levels, each with its own ``--out``, and ``make handoff`` collected the
views.

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    TOPRELEASE

``make handoff`` wrote 28 files and ``MANIFEST.txt`` to ``build/handoff``:
the GDS, LEF abstract, Liberty at SS, TT and FF, gate netlist, SPEF and the
hand-off SDC of both levels, and the PLL's views. The top's LEF abstract is
byte for byte release 1.1's (``b94e71d8...``). The partition's abstract has
release 1.1's size, pins and pin order, and every other view changes in
content.

The partition's release run on signoff-clean-06's build also passed, and
that build is not released because its pins had moved (run
signoff-clean-06).
