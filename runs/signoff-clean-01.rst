signoff-clean-01: make signoff from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of ``f53da2e``, with ``build/`` a link
to an empty cache folder and the stage scripts at eight threads. It built
both levels from the RTL to GDS, ran the sign-off command once for each
level and then every own check with its bad case. It took 43 minutes
(10:04 to 10:47) and ended with exit status 0. Its layouts are those of
tracker-05 and cpr_top-07 to the figure.

Sign-off
--------

::

    SIGNOFF PASS tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=27827 die_area_um2=8902.3 cell_area_um2=4107.6 power_mw=25.186
             setup_slack_ns=0.026659 hold_slack_ns=0.00934
    SIGNOFF PASS cpr_top: 31 passed; not applicable: frozen, antenna, faults
    figures: synth_cells=24877 die_area_um2=1.2888e+05 cell_area_um2=4893.4 power_mw=222.82
             setup_slack_ns=0.07521 hold_slack_ns=0.009953

.. list-table::
   :header-rows: 1

   * - Item
     - ``tracker``
     - ``cpr_top``
   * - Setup, func, SS
     - +0.027 ns
     - +0.075 ns
   * - Hold, worst mode and corner
     - +0.009 ns
     - +0.010 ns
   * - Static drop
     - VDD 0.30%, VSS 0.29%
     - VDD 0.94%, VSS 1.00%, AVDD 1.01%, AVSS 0.84%
   * - Power on the workload, TT
     - 25.19 mW
     - 222.8 mW, the eight partitions included
   * - Die area (goal)
     - 8,902 um2 (9,400)
     - 128,881 um2 (130,500)
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30 (1 equivalent), 20 of 20
   * - Worst slew, SS
     - 0.184 ns (limit 0.32)
     - 0.143 ns (limit 0.32)

Survivors: partition mutant 95 (``blk_strobe`` inverted as the load
condition of ``block_number``), which differs only in the cycle after a
strobe and would need two strobes in a row, which the block timer cannot
issue; and top mutant 17, judged equivalent (a write-address reset value
that rotates the delay line's rows but not its delay). The partition's RTL
check rests 663 of 7,708 compare points on 20,000 random cycles, and the
rule deck ran on 36 of 98 windows of the partition and 265 of 1,323 of the
top, as the command does.

Own checks
----------

Every check passed and every bad case failed as it must
(``build/signoff/summary.txt`` lists 22 targets, each with status 0)::

    flat func slow: setup WNS 0.016 ns, TNS 0.000 ns, hold WNS 0.029 ns: pass
    flat func fast: setup WNS 0.369 ns, TNS 0.000 ns, hold WNS 0.009 ns: pass
    flat shift slow: setup WNS 0.282 ns, TNS 0.000 ns, hold WNS 0.029 ns: pass
    flat shift fast: setup WNS 0.609 ns, TNS 0.000 ns, hold WNS 0.009 ns: pass
    insertion delay: max 438.7 ps, min 352.5 ps early, skew 33.4 ps
    clk_to_eq: 169.9 to 194.9 ps, window 150 to 200 ps: pass
    clk_to_dm: 169.9 to 194.9 ps, window 150 to 200 ps: pass
    clock targets met: insertion 438.7 <= 600.0 ps, skew 33.4 <= 100.0 ps
    scan shift PASSED: 4 chains, 2848 flops, 968 cycles at 10.0 ns
    top scan shift PASSED: 36 chains, 27772 flops, 37244 bits compared, 1805 cycles at 10.0 ns
    PLL release: 18 hclk cycles after scan_mode fell, 0 setting rule violations
    FIGURE estimate_round_trip_cycles 23
    FIGURE dd_loop_cycles 7
    PROBE PASS
    XCHECK PASS
    overall 275553 cells, 3157 SLVT, 1.15% (top 8.86%, partition 0%)
    VT SHARE PASS: SLVT at most 28% on every level
    KEEPOUT PASS: 24 pin nets with 24 M5 wires in the window, no cells, no other shapes on M1-M7 or V1-V6
    model check passed: 4 arcs within 5 ps of flat timing, 1 not in the model with the reason given

The model check compared, at SS:

.. list-table::
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Flat (ps)
     - Difference (ps)
   * - ``tracker`` ``sym_in_data[0]`` setup
     - 11.1
     - 11.6
     - -0.5
   * - ``tracker`` ``sym_out_data[0]`` clock to output
     - 310.5
     - 309.8
     - +0.7
   * - ``cpr_top`` ``ahb_hrdata[0]`` clock to output
     - 1134.6
     - 1135.9
     - -1.3
   * - ``cpr_top`` ``ahb_hwdata[0]`` setup
     - 214.6
     - 213.1
     - +1.5
   * - ``cpr_top`` ``clk_to_eq`` latency
     - not in the model
     - 194.9
     - the core clock starts at the PLL inside the subsystem

CI is not part of this run. It passed in a fresh clone of ``b126c86``,
before the testbench change.
