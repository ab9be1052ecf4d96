release-2.1: release runs and hand-off of release 2.1
=====================================================

On the build of run signoff-clean-08 (commit ``6365f2c``), ``signoff run
--release`` ran on both levels, each with its own ``--out``, the top's after
the partition's release run had finished, and ``make handoff`` collected
the views.

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` wrote 28 files and ``MANIFEST.txt`` to ``build/handoff``:
the GDS, LEF abstract, Liberty at SS, TT and FF, gate netlist, SPEF and the
hand-off SDC of both levels, and the PLL's views. Both LEF abstracts are
byte for byte those of release 2.0's hand-off (run release-2.0); the top's
is ``b94e71d8...``. Every other view changes in content.
