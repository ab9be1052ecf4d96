cpr_top-01: region guides for the fusion halves
================================================

This was the first placement of the top on its own RTL, with the PLL views
of ``views/`` and a stand-in abstract of the partition at the planning size
of 57 x 114 um (pins on the sides that the Interface document gives, flat
timing arcs). The figures are estimates of the floorplan, not of the final
partition.

The halves of the fusion engine and the AHB-Lite slave were held by
inclusive regions under partitions 1 and 2, under 5 and 6, and west of the
PLL keep-out. Only registers keep their hierarchical names after synthesis,
so only they joined the groups (2,102 cells in each half, 344 in the slave).
The placer kept all other cells out of the region boxes, and the adders and
multiplexers of each half landed beyond the box edges, up to 60 um from the
registers that they join. Every stage of such a path drives a long wire::

    Startpoint: u_fusion.u_west.reference_valid$_DFFE_PP_
    Endpoint: u_fusion.u_west.delta[15]$_DFFE_PP_
         1   28.29  360.13  166.47 1408.92 ^ _46663_/Y (AO21x1_ASAP7_75t_L)
         1   11.28  181.70  242.43 1651.35 ^ _46664_/Y (AO32x1_ASAP7_75t_R)
                                  -734.05   slack (VIOLATED)

Global routing crowded the corner of the keep-out in the same run::

    Tightest area (240.5, 46.7) (242.8, 49.0) um: 740% of what detailed routing can fill; 7.6% of the die is above 100%.

We removed the guides. The estimate pins of each group of four partitions
pull their half under partitions 1 and 2 (or 5 and 6) by connectivity
alone, and the AHB-Lite slave follows its pins west of the keep-out. The
same netlist and floorplan then placed as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - With guides
     - Without guides
   * - setup WNS (ns)
     - -0.734
     - +0.025
   * - setup TNS (ns)
     - -78.889
     - 0.000
   * - hold WNS (ns)
     - +0.020
     - +0.013
   * - global-route overflow (tracks)
     - 21,134
     - 0
   * - cells, without taps
     - 31,302
     - 26,814
   * - cell area (um2)
     - 4,192
     - 3,758

Timing is at SS with 5% OCV, ideal clocks and placement parasitics. The
clock tree, routing and the fast corner were not run.
