cpr_top-05: shift hold in the flow, chains by clock, straps above the PLL pins
==============================================================================

This run rebuilt the top from synthesis to GDS with three fixes for the
sign-off of cpr_top-04, and added an ECO stage after routing.

Causes and fixes
----------------

- Shift hold. The flow timed only the functional mode, where the crossings
  between the bus tree and the core tree have no hold check. In shift both
  trees carry ``scan_clk``, and at FF the bus tree's pad buffers clock the
  bus flops about 50 ps early. The clock tree and route stages now load the
  shift constraints as a second mode with a scene for each corner, so that
  every repair sees both modes. A new ECO stage reads the extracted routes,
  repairs hold in both modes with 5 ps in hand and routes only the nets it
  touched. The final database and the GDS now
  follow that stage.
- Scan crossing. The functional constraints gave ``scan_in[32]`` and
  ``scan_out[32]`` a budget on ``clk_core``, although chain 32 runs through
  the ``hclk`` flops. The two ports now take the bus budget. The stitching
  script assigns chain 32 to the bus clock root and chains 33 to 35 to the
  core root by name and stops on a flop behind any other root.
- VDD drop at the clock root. The column above the PLL's pin window had no
  M5 straps between x = 296.3 and 326.6 um, so the cells at the root drew
  their current along the M1 and M2 rails. The straps now start at the
  keep-out's north edge and stay 0.12 um clear of each PLL pin track. Four
  of the six VDD straps and three of the six VSS straps in the column came
  back.

Results
-------

The tree balanced as before (``balance 4: partition flops 345.8 ps, top
flops 343.2 ps``, ``shift balance 8: core tree 307.2 ps, bus tree 312.5
ps``). Detailed routing took 3.7 minutes on 6 threads and left no
violation. The ECO stage found hold met in every scene::

    eco hold before: slow 38.3, fast 12.3, shift_slow 38.3, shift_fast 11.9 ps

Sign-off (``--only timing,layout``) passed slack in both modes, clocks,
constrained, exceptions, sdc, routing and power. Two groups fail::

    fail drop/AVDD: 2.8736 % (at most 1.5), 20.1 mV at u_pll (318.42, 26)
    fail drop/AVSS: 3.2019 % (at most 1.5), 22.4 mV at u_pll (318.42, 20)
    fail slew/func/SS: 1 pins over; worst wire12439/A 0.3206 ns (at most 0.32)

The AVDD and AVSS figures are the same as those of cpr_top-04 once the
bump sources match the die. The PLL draws 12 mW, and 11.6 mA of it runs
5 um along one 1.6 um M9 strap from the bump point to the PLL's upper M8
bar. The slew miss is a wire of 144 um from the north strip down the channel
between partitions 3 and 4, which the router's own extraction puts just
under the limit. The ECO stage did not yet
repair slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_top-04
     - cpr_top-05
   * - setup slack, func SS (ns)
     - +0.005
     - +0.025
   * - hold slack, shift FF (ns)
     - -0.024
     - +0.012
   * - hold slack, shift SS (ns)
     - -0.007
     - +0.037
   * - VDD drop (%)
     - 1.523
     - 1.002
   * - VSS drop (%)
     - 1.710
     - 1.022
   * - AVDD, AVSS drop (%)
     - 2.874, 3.202
     - 2.874, 3.202
   * - slew misses
     - 0
     - 1
   * - cells, without taps and fill
     - 34,605
     - 35,886
   * - SLVT share
     - 23.1%
     - 11.1%

The VDD and VSS figures of cpr_top-04 come from the separate run of the
remaining groups on that layout, with the corrected bump sources. The worst
VDD point has moved from the clock root into partition 3. Flat timing, the
clock targets and the rule decks were not run on this layout.
