cpr_top-02: placement on the partition's own views
===================================================

This run took the top through synthesis, floorplan, power grid and
placement (``make top-place``) with the partition's LEF and SS Liberty from
the partition flow. The partition is 67.878 x 135.81 um, so the floorplan
script sized the die to 633.0 x 203.0 um (the plan had 546 x 181 um at a
partition of 57 x 114 um). Channels are 10.0 um, the spine 61.8 um, and the
PLL sits at (294.0, 10.0) on the centre line with its keep-out reaching the
south edge.

The place summary::

    wns 0.036 ns
    tns 0.000 ns
    hold 0.022 ns
    util 10.8 % of the rows
    cells 27077, 3806 um2

The worst setup path stays inside the east half of the fusion engine
(``u_fusion.u_east.matrix[406]`` to ``est_in_data[355]``, +36 ps). The
symbol, estimate and AHB-Lite port paths have 290 ps or more. Global
routing ends without overflow, the fullest spot being the north-west
corner of the keep-out, where the estimate buses of partitions 3 and 4 and
the exchange between the halves pass::

    Tightest area (282.7, 51.3) (285.0, 53.6) um: 123% of what detailed routing can fill; 0.7% of the die is above 100%.

SLVT is 5.9% of the cells (1,609 of 27,077). No cell lies in the PLL or its
halo. The sign-off checks macros and grid passed on the placed DEF: the PLL
and partition views agree on their pins, and VDD, VSS, AVDD and AVSS each
reach every supply pin of their own.

The partition's north pins are on M3 and its south pins on M5. The M3 and
M5 track grids have no common axis of symmetry, so a mirrored copy (lanes 4
to 7) cannot put both on track. The floorplan puts the M5 pins on track and
leaves the M3 pins half a pitch off, to be reached by vias from M4. Pins on
one layer would remove this.

An early sign-off run on this DEF passed lock, placement, exceptions and
sdc once a general ``[[timing.port]]`` entry covered the ports that the
specification's limits leave out (``hresetn``, ``core_ready``, the scan
ports, the clock ports and every port in shift). It failed one item of
constrained in each mode::

    fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
    fail input_delay/shift: 1 inputs have no set_input_delay: hclk

Synthesis builds each root clock multiplexer as an OA222 with the redundant
term of both clocks, so a constant ``scan_mode`` leaves the unselected clock
a live arc to the registers. With ``clock_mux`` built from an AO22 and an
inverter of the kit, the same check passed in both modes. The PLL's
``ref_clk`` had a pulse-width check, which kept the port timed in shift
after the PLL has stopped, and the check was taken out of the Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_top-01, no guides
     - cpr_top-02
   * - partition (um)
     - 57.0 x 114.0, stand-in
     - 67.9 x 135.8
   * - die (um)
     - 546.2 x 181.2
     - 633.0 x 203.0
   * - setup WNS (ns)
     - +0.025
     - +0.036
   * - hold WNS (ns)
     - +0.013
     - +0.022
   * - global-route overflow (tracks)
     - 0
     - 0
   * - cells, without taps
     - 26,814
     - 27,077

Timing is at SS only, with ideal clocks and placement parasitics. The top's
synthesis ran with the asynchronous-reset flop allowed, which the partition
bars. The clock tree, routing, the fast corner, IR drop and the grid checks
were not run.
