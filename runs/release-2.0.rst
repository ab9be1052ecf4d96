release-2.0: release runs and hand-off of release 2.0
=====================================================

On the build of run signoff-clean-07 (commit ``1f68c2b``, with the top's
cell area recorded in ``bb5d79d``), ``signoff run --release`` ran on both
levels, each with its own ``--out``, and ``make handoff`` collected the
views.

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults

The top's first release run on this build failed on levels and record: it
started while the partition's release run was still writing its report, so
it found no finished run of the partition on this GDS and priced the
partitions at nothing (power 15.44 mW against 165.69 recorded). Started
again once both partition runs had finished, it passed with 164.84 mW.

``make handoff`` wrote 28 files and ``MANIFEST.txt`` to ``build/handoff``:
the GDS, LEF abstract, Liberty at SS, TT and FF, gate netlist, SPEF and the
hand-off SDC of both levels, and the PLL's views. The top's LEF abstract is
byte for byte release 1.1's (``b94e71d8...``). The partition's abstract has
release 1.1's size, pins and pin order, and every other view changes in
content.

The partition's release run on signoff-clean-06's build also passed, and
that build is not released because its pins had moved (run
signoff-clean-06).
