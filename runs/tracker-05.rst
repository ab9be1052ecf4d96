tracker-05: coefficient width 8
===============================

This run measures the partition at three coefficient widths and then takes
it from synthesis to views at the width adopted, on the RTL of ``d14f39d``
with the stage scripts run at eight threads.

Sizing
------

The partition was synthesized at ``COEFF_WIDTH`` 8 and 9 in scratch copies
that changed only that line of ``cpr_pkg.sv``, and at 10 from the RTL as it
stood::

    COEFF_WIDTH 10: [FLOW-040] 29523 cells, 2920 of them registers, area 4413.0; ... met with 13 ps to spare
    COEFF_WIDTH  9: [FLOW-040] 28406 cells, 2884 of them registers, area 4293.3; ... met with 1 ps to spare
    COEFF_WIDTH  8: [FLOW-040] 27829 cells, 2848 of them registers, area 4193.0; ... met with 1 ps to spare

At 8 and at 9 the bench passed at both levels against the model at that
width (13 of 13 and 15 of 15 items), with no wrong decision in the workload
run's 24 blocks of steady traffic on any lane. The same count at 10 was also
zero. The width is therefore 8, the nearest of the three to the planned
24,000 cells, and the partition is 16% over that plan instead of 23%.

Layout
------

The outline follows the netlist at 52% as before and shrinks from
68.36 x 136.62 um to 66.74 x 133.38 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
   * - place
     - +0.024
     - -0.003
     - 29,235
     - 4,539
   * - cts
     - +0.018
     - +0.010
     - 29,893
     - 4,613
   * - route
     - +0.021
     - +0.010
     - 29,994
     - 4,623

Routing ended without a violation. The whole flow took about a minute a
stage at eight threads.

Sign-off of this layout (tracker-signoff-03) passed every check but the
record, which still held the figures of the 10-bit partition::

    PASS  ir           2 of 2 items passed, 524 s
            drop/VDD: 0.30214 % (at most 0.5)
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       9 of 16 items passed, 0 s
            fail synth_cells: 27827, recorded as 29521 (within 590)
    figures: synth_cells=27827 die_area_um2=8902.3 power_mw=25.186 setup_slack_ns=0.026659 hold_slack_ns=0.00934

The figures of this run are now the recorded ones in ``signoff.csv``.
