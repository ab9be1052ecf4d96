cpr_top-06: PLL supply straps and slew on the channel wires
===========================================================

This run rebuilt the top from the floorplan with a heavier AVDD and AVSS
grid over the PLL, and then took the routed layout through two ECO rounds.
The second round read the parasitics of sign-off itself.

Causes and fixes
----------------

- AVDD and AVSS drop. The PLL draws its 12 mW through two M8 bars of each
  net, which two M9 straps of 1.6 um per net crossed. The bump points sit
  halfway along the straps, so up to 11.6 mA ran 5 um along a single strap
  to reach a bar, and that stretch alone dropped 2% of AVDD. The PLL grid
  now has four straps of 3.6 um per net at a 10 um pitch, 1.4 um apart,
  and each of the PLL's four bumps covers the two straps of its net under
  it. The bump sources were written again from the floorplan.
- Slew on the channel wires. Part of the fusion exchange climbs from the
  spine to the north strip through the 10 um channel between partitions 3
  and 4, which has no rows. The router's extraction puts the far end of
  such a 145 um wire at about 195 ps, and sign-off's at 321 to 328 ps, over
  the 320 ps limit. A repair on the router's own parasitics cannot see
  these nets, and buffers cannot go in the channel. The ECO stage therefore
  also runs on the final database with sign-off's SPEF
  (``make top-eco-signoff TOP_ECO_RUN=...``, then ``make top-finish``). It
  repairs slew with a 10% margin and gives every net that still misses the
  limit less that margin wires of twice the width and spacing.

Results
-------

The first ECO round, on the router's extraction, found hold met in every
scene, mended two slew misses with 5 buffers and routed 20 nets again.
Sign-off of that layout passed every timing and layout group except
electrical::

    fail slew/func/SS: 2 pins over; worst load_slew12307/A 0.3214 ns (at most 0.32), load_slew12357/A 0.3207 ns (at most 0.32)

A round on sign-off's SPEF without wide wires added 30 buffers and moved
the miss to another channel net (0.3278 ns), so that layout was dropped.
The round that went into the final layout added the same 30 buffers,
resized 36 cells, gave 14 nets wide wires and routed 106 nets again
without a violation. Both rounds were run a second time from the routed
database and the sign-off parasitics in ``build/signoff/top-06``, and gave
the same DEF, so those parasitics must be kept until the layout changes.

Flat timing and clock targets on the final layout::

    flat func slow: setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.033 ns: pass
    flat func fast: setup WNS 0.353 ns, TNS 0.000 ns, hold WNS 0.008 ns: pass
    flat shift slow: setup WNS 0.302 ns, TNS 0.000 ns, hold WNS 0.033 ns: pass
    flat shift fast: setup WNS 0.624 ns, TNS 0.000 ns, hold WNS 0.003 ns: pass
    insertion delay: max 432.9 ps (u_tracker_3/u_delay.u_buffer.u_macro/rclk), min 315.7 ps early, skew 69.8 ps
    clk_to_eq: 166.2 to 190.9 ps, window 150 to 200 ps: pass

Sign-off (``--only timing,layout``) of the final layout passed every group
it ran: placement, grid, macros, parasitics, electrical, slack, corners,
power, routing, clocks, constrained, exceptions, sdc and ir. The drops are::

    drop/AVDD: 1.0141 % (at most 1.5), 7.1 mV at u_pll (318.42, 26)
    drop/AVSS: 0.838 % (at most 1.5), 5.87 mV at u_pll (318.42, 20)
    drop/VDD: 1.0016 % (at most 1.5), 7.01 mV at u_tracker_3 (279.27, 128.607)
    drop/VSS: 1.0223 % (at most 1.5), 7.16 mV at u_tracker_6 (514.338, 128.223)

Slack by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +0.028
     - +0.273
     - +0.386
   * - hold, func
     - +0.037
     - +0.023
     - +0.012
   * - setup, shift
     - +0.306
     - +0.508
     - +0.624
   * - hold, shift
     - +0.037
     - +0.023
     - +0.011

Clock latency is 0.419 ns and skew 0.029 ns at the top's own flops, clock
slew 30.9 ps, port skew 12.9 ps. The layout has 465,272 um of signal wire
and no router violation.

The hand-off views (``make top-views``) went to ``build/cpr_top/handoff``:
the abstract, a Liberty model and a SPEF for each of SS, TT and FF, the
final netlist and the two SDCs. The equivalence, structure, crossings,
gate-level simulation and rule-deck groups were not run on this layout.
Their run on cpr_top-04 passed equivalence, rtl, gatesim, lvs and drc (the
deck on 269 of the die's 1344 windows), and
failed structure and crossings on entries that the sign-off configuration
has to list (constant outputs, unread inputs, the synchronizers, the reset
and the scan inputs into the partitions).

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_top-04
     - cpr_top-06
   * - setup slack, func SS (ns)
     - +0.005
     - +0.028
   * - hold slack, shift FF (ns)
     - -0.024
     - +0.011
   * - flat hold, shift fast (ns)
     - -0.020
     - +0.003
   * - drop VDD, VSS (%)
     - 1.523, 1.710
     - 1.002, 1.022
   * - drop AVDD, AVSS (%)
     - 2.874, 3.202
     - 1.014, 0.838
   * - slew misses at SS
     - 0
     - 0
   * - crossings without a bound
     - 1
     - 0
   * - cells, without taps and fill
     - 34,605
     - 35,909
   * - cell area (um2)
     - 4,810
     - 4,938
   * - SLVT share
     - 23.1%
     - 11.0%
