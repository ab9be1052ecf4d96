cpr_top-03: first routed top
============================

This run took the top from synthesis to a merged GDS (``make top-finish``)
on the partition views with every pin on M5. The partition is now
68.364 x 136.62 um, so the die grew to 636.9 x 203.9 um. The top's own
flops were swapped to scan flops in the floorplan and stitched into four
chains after placement (341 bus flops on chain 32, three chains of 1,549
core flops). The synchronizers use the asynchronous-reset flop and stay
off the chains.

Clock tree
----------

The tree starts at the root multiplexer north of the PLL halo. The top's
own flops get a tree from the tree builder. The eight partition clock pins
hang on a binary trunk of BUFx12 cells in the channel above the halo, each
node halfway between the two it drives, so that every partition sees the
same wire and the same four buffers. The partitions' own latency is read
from the SS view (midway between ``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's slew, about 104 ps). Pad buffers then
went in ahead of the top's tree until the two means met:

::

    balance 0: partition flops 349.3 ps, top flops 260.2 ps
    balance 4: partition flops 345.4 ps, top flops 355.2 ps

The neighbour clocks leave through one buffer at the root and one in the
north strip, padded to 184 ps at placement.

The first global route of this run failed (GRT-0116) because the flow
reserved a quarter of every layer. About 700 nets of the fusion exchange
cross the centre line, where only the channel above the halo and the strip
above the partitions have horizontal tracks. A reserve of 10% routes. The
first chain order, the partition's strips of climbing and falling flops,
made chains that jumped across 200 um strips and added about 115,000 um of wire.
The chains now follow a snake of 6 um columns.

Results
-------

Flat timing and the clock targets ran on both levels' final netlists with
extracted parasitics (``make top-flat-timing top-clock-targets``)::

    flat func slow: setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.023 ns: pass
    flat func fast: setup WNS 0.357 ns, TNS 0.000 ns, hold WNS 0.002 ns: pass
    flat shift slow: setup WNS 0.398 ns, TNS 0.000 ns, hold WNS 0.000 ns: pass
    flat shift fast: setup WNS 0.703 ns, TNS 0.000 ns, hold WNS -0.041 ns: FAIL
    insertion delay: max 434.4 ps (u_tracker_4/u_delay.u_buffer.u_macro/rclk), min 308.7 ps early, skew 80.7 ps
    clk_to_eq: 162.7 to 186.9 ps, window 150 to 200 ps: pass

Sign-off (``--only timing,layout``, stopped after the timing groups) found
three faults::

    fail hold/shift/FF: -0.04937 ns (at least 0), u_registers.holding_kp_shift[2]$_DFFE_PP_/QN to u_config.shadow_kp_shift[2]$_DFFE_PP_/D; 132 of 11899 endpoints miss
    fail slew/func/SS: 11 pins over; worst wire8354/A 0.3452 ns (at most 0.32)
    fail port_buffers: 114 ports meet logic with no buffer or pad between: ahb_haddr[0], ...

The router left two spacing violations on M5, at the ends of two VSS
straps that stopped 0.05 um above the PLL's setting pins.

Causes and fixes
----------------

- Shift hold. In shift both root multiplexers pass ``scan_clk``, but the
  bus tree reached its flops 117 ps after its multiplexer and the core tree
  319 ps after its own. The crossings between the two domains have no hold
  check in function, so no repair saw them. The bus multiplexer now stands
  beside the core multiplexer at the root, and pad buffers go in ahead of
  the bus tree until both trees have the same delay behind their
  multiplexers.
- Slew. The worst nets run 147 um up the channels on M3, which sign-off
  extracts slower than the router does. Placement and the route stage now
  repair with 15% of slew in hand.
- Port buffers. Placement now puts a buffer on every switching port. The
  symbol buffers stand in the strip above the partitions, as the partition
  budgets assume.
- Spacing at the PLL. The M5 straps now stay out of the column above the
  PLL's pin window up to the partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_top-02 (placed)
     - cpr_top-03 (routed)
   * - die (um)
     - 633.0 x 203.0
     - 636.9 x 203.9
   * - setup WNS, top at SS (ns)
     - +0.036
     - +0.031
   * - hold WNS, top at FF (ns)
     - +0.022
     - +0.005
   * - router violations
     - not routed
     - 2
   * - cells, without taps and fill
     - 27,077
     - 32,054
   * - SLVT share
     - 5.9%
     - 27.6%

The power and IR groups could not run, because the workload stopped on the
final netlist (``FAILED [3025000] workload: core never became ready``).
The PLL model changed in the work tree during the run, and the workload has
not yet been run on the synthesized netlist, so the cause is open. The
routing, clocks, sdc, constrained and exceptions groups and the rule decks
were not run on this layout.
