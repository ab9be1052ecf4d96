tracker-02: clock tree and routing
==================================

The placement of tracker-01 was taken through the clock tree, routing and
fill on the same RTL, with both corners loaded (SS for setup, FF for hold).

The SRAM clock pins were taken off the clock net before the tree was built
and joined to the leaf of the nearest flop afterwards, so that the SRAMs are
not clocked ahead of the flops on a macro tree of their own. The tree was
built in BUFx12 with clock wires priced on M5. It has three levels and 89
buffers, with 177 to 182 ps of latency and 6 ps of skew at the flops.

The SRAMs sit at the end of a leaf wire, about 60 ps after the flops that
read them (``report_clock_skew``: source latency 203 ps at
``u_delay.u_buffer.u_macro/rclk``). The read paths have the slack for it.

The first detailed route ended with two violations, both on the clock and
reset pins::

    violation type: RightWayOnGridOnly
        srcs: net:clk
        bbox = (34.0650, 0.0000) - (34.0890, 0.2000) on Layer M5

The two pins had been put at the middle of the south edge with an offset in
microns, off the M5 track grid. They now take the M5 tracks ten pitches
either side of the middle, and the route closes without violations. The fill
step then stopped because no filler of the LVT implant was offered, each
threshold flavor having its own implant layer. Fillers of all three flavors are
now offered.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - tracker-02
   * - router violations
     - 2
     - 0
   * - setup slack after routed repair (ps, SS)
     - +19.9
     - +22.3
   * - hold slack after routed repair (ps, FF)
     - +9.5
     - +8.0

The two columns come from runs on successive states of the RTL in the work
tree, so only the violations compare directly. The final figures of
tracker-02 are 31,720 cells and 4,872 um2 of cells (55% of the core), with
595 hold buffers added behind the tree and 143 after global routing.

Global routing ended with no overflow at 22% use of M2 to M6. The worst
setup path after routing is in the matrix inverse
(``u_interpolator.u_inverse.progress[3]`` to ``product[2][17]``, +22 ps).
A sign-off run of the timing groups passed parasitics, electrical, slack,
corners, sdc and exceptions, and failed clocks on the leaf slew that
tracker-03 mends. The GDS is merged with the
SRAMs as empty outlines, since the platform has no layout for them. DRC, LVS,
the power grid and IR drop have not been run.
