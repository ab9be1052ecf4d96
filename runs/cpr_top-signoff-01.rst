cpr_top-signoff-01: top signed off
==================================

The final layout of cpr_top-06 (the ECO round on sign-off's parasitics
included), with the signed-off partition merged as a hardened block, went
through every sign-off group in one run on the scripts of ``4bc4135``.

::

    PASS  slack        42 of 42 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  crossings    6 of 6 items passed, 443 s
    PASS  ir           4 of 4 items passed, 891 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, faults, record
    figures: synth_cells=24825 die_area_um2=1.2984e+05 cell_area_um2=4937.9 power_mw=227.56
             setup_slack_ns=0.028443 hold_slack_ns=0.011377

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_top-04 (top-route2, top-04-rest)
     - cpr_top-06 (this run)
   * - hold slack, shift FF (ns)
     - -0.024
     - +0.011
   * - IR drop VDD, AVDD
     - 1.52%, 2.87%
     - 1.00%, 1.01%
   * - structure, crossings
     - fail (unlisted AHB bits and crossings)
     - pass
   * - slew
     - pass
     - pass after the second ECO round

- The die is 636.93 x 203.85 um (129,838 um2), with 35,909 placed cells in
  the top and 63.4% of the core used by cells and macros.
- DRC ran on a sample of the die's windows, as the command does at this
  size, and found no marker outside the rules that stock blocks break.
- The project's own checks pass on this layout: flat timing in func and
  shift at SS and FF, the clock targets, the scan shift through all 36
  chains, the latency probe, the reset unknown check and the SLVT share.
- This run and the partition's (tracker-signoff-02) were made on layouts
  built stage by stage by the committed flow. One ``make signoff`` from a
  clean checkout has not been run yet.
