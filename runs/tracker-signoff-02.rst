tracker-signoff-02: partition signed off
=========================================

The layout of tracker-04 (pins on M5, SRAM straps) on the RTL and scripts
of ``ebf9cc3`` passes every sign-off check, the function group included.

::

    PASS  slack        36 of 36 items passed, 260 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  gatesim      20 of 20 items passed, 961 s
    PASS  drc          3 of 3 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1166 s
    PASS  rtl          7 of 7 items passed, 1218 s
    SIGNOFF PASS tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=29521 die_area_um2=9339.9 cell_area_um2=4311.8 power_mw=25.784
             setup_slack_ns=0.029429 hold_slack_ns=0.004178

.. list-table::
   :header-rows: 1

   * - Check
     - tracker-signoff-01
     - tracker-signoff-02
   * - ir (VDD)
     - 1.13% (fails)
     - 0.32%
   * - gatesim
     - fails before reset in the PLL model
     - 20 of 20
   * - rtl
     - passed
     - passes with four arrays under retimed
   * - setup, hold (ns)
     - +0.025, +0.007
     - +0.029, +0.004

- Hold is thin at FF (+4.2 ps), on the ``est_in_data`` inputs against their
  0 ps minimum budget. Flat timing at the top is the real test of those
  paths.
- DRC runs on 36 of the 98 windows of 10 um, as the command samples them.
  The other windows were not checked.
- Power and IR drop rest on the SRAMs' typical Liberty and the power that
  the limits give them, so they are estimates.
- The figures are recorded in ``runs/signoff.csv``.
