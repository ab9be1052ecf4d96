fold-01: release 1.1's function laid out anew
============================================

With the ECO's patches folded into the sources (commit ``ec5d25e``), both
levels were laid out from the RTL, before any clock gate, to see whether the
top closes without the ECO's constraints. The ECO had left the channel above
the PLL's halo crowded, because release 1.0 had placed the fusion's
registers there and each new cone reads all eight lane angles. A new
placement spreads them.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Router violations
   * - partition
     - route
     - +0.019 ns
     - +0.009 ns
     - 32,207
     - 0
   * - top
     - after its ECO stage
     - +0.062 ns
     - +0.013 ns (FF)
     - 40,977
     - 0

The top's synthesis gave 27,997 cells with 2 ps of estimated slack, the
tree 402.2 ps at the partitions' flops and 395.6 ps at the top's. Release
1.1's ECO closed the top with +1.3 ps at SS, so a layout from the sources
has some 60 ps more to give. Nothing was signed off from this run, which
only served as the baseline for the clock gating (run gating-01).
