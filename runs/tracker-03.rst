tracker-03: SRAM clock buffers
==============================

The sign-off timing groups on the routed layout of tracker-02 failed the
clock slew at the typical corner on two leaves of the tree::

    FAIL  clocks       8 of 10 items passed, 213 s
            fail slew/func/TT: 71.969 ps (at most 60), input_data[19]$_DFF_P_/CLK; 68 of 2911 pins over

The 68 pins are the flops of the two leaves that the SRAM clock pins had
joined. Each of those leaves then drove a long wire across the macro halo to
the SRAM pins, which spoiled its slew at every flop on it.

Each SRAM now gets a BUFx12 of its own beside its clock pins, fed from the
net above the leaf buffer of the nearest flop. The SRAM stays on the
register tree and off the macro tree, and the flops' leaves keep their own
loads. The tree itself is unchanged (three levels, 175 to 183 ps at the
flops, 9 ps of skew).

.. list-table::
   :header-rows: 1

   * - Sign-off timing groups
     - tracker-02
     - tracker-03
   * - clocks
     - 8 of 10, slew 72.0 ps at TT
     - 10 of 10
   * - setup slack (ns)
     - +0.028
     - +0.025
   * - hold slack (ns)
     - +0.008
     - +0.007
   * - slack, electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass

The RTL changed in the work tree between the two runs (29,454 and 28,599
cells after synthesis), so the slacks do not compare closely. tracker-03 is
on the RTL of ``a9cae7b``. In it
the partition is 67.9 x 135.8 um, with 30,784 cells and 4,776 um2 of cells
after routing, the placed netlist is again proved equal to the RTL, and the
floorplan check and the early sign-off run pass on the placed DEF.

The SRAMs are still clocked later than the flops that read them (source
latency 195 ps against 147 ps), which the read paths absorb. Not run: DRC,
LVS, the power grid, IR drop, power, and the shift simulation of the chains.
