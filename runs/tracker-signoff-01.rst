tracker-signoff-01: first full sign-off of the partition
=========================================================

The routed layout of tracker-03 (RTL of ``a9cae7b``) went through every
sign-off group but the function group, which ran on its own (bench,
coverage and mutants pass). Twenty-one checks pass, among them DRC, LVS,
routing, equivalence, crossings and timing in both modes at every corner.

::

    PASS  slack        36 of 36 items passed, 741 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  lvs          7 of 7 items passed, 93 s
    FAIL  ir           0 of 2 items passed, 795 s
            fail drop/VDD: 1.1254 % (at most 0.5), 7.88 mV at u_correlator.u_history.u_macro (5.26, 34.464)
            fail drop/VSS: 1.0759 % (at most 0.5), 7.53 mV at u_correlator.u_history.u_macro (5.26, 34.464)
    FAIL  gatesim      0 of 18 items passed, 1075 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: cpr_pll_model.sv:48:
            Assertion failed in cpr_tb.dut.u_pll: cpr_pll: setting changed to 22831 while reset_n is high
    figures: synth_cells=28597 die_area_um2=9218.5 cell_area_um2=4261.3 power_mw=25.783
             setup_slack_ns=0.024605 hold_slack_ns=0.006544

- The drop peaks at the history SRAM on the west edge, where the grid reaches
  the macro's supply pins from few straps. The partition's share of the
  budget is 0.5%, so the grid over and beside the SRAMs must be denser.
- Gate-level simulation starts from random register contents. The PLL
  model's 20 ns check then fires before the first reset, on settings that
  nothing has driven yet. The check belongs after the first reset, and the
  model is corrected in that way.
- Power is 25.8 mW at the workload, against the 15 mW planned, at the
  typical corner. It is an estimate, because the SRAMs' power is only what
  their Liberty states.
- ``goals`` and ``record`` need the function group and a recorded run, which
  this run left out.
