tracker-01: first synthesis and placement
=========================================

This is the first run of the partition at full size, from synthesis through
scan insertion to a repaired placement, on the RTL as it stood in the work
tree of ``d0a4810``. Timing is at SS with 5% OCV (10% on the SRAMs), ideal
clocks and placement parasitics, with every flop already a scan flop.

Synthesis gave more logic than the plan assumed, with the clock met by its
own estimate of the layout::

    cells 29454
    registers 2921
    area 4428.238

The average cell is 0.150 um2 against the planning figure of 0.12 um2, and
the cell count is 23% over the 24,000 planned (the ceiling is 48,000). The
floorplan script sizes the core from the netlist, counting each flop as the
scan flop it becomes, so the partition grew from the planning figure to
68.5 x 137.2 um at 52%::

    core size: cells 4136.7 um2, macros 515.0 um2, core 66.37 x 135.00 um, die 68.53 x 137.16 um

The top's floorplan has to follow: eight partitions of 68.5 um with 10 um
channels need 618 um, against the planning die of 546 um.

After placement the worst paths run through the wide products of the
correlator and of the matrix inverse, both with slack::

    Startpoint: u_correlator.row_y_step$_SDFF_PP0_
    Endpoint: u_correlator.product[0][17]$_DFFE_PP_
                                     30.12   slack (MET)
    Startpoint: u_interpolator.u_inverse.progress[3]$_SDFF_PP0_
    Endpoint: u_interpolator.u_inverse.product[1][23]$_DFFE_PP_
                                     30.47   slack (MET)

SLVT is kept out of synthesis and of the router's repair. The repair swaps
threshold freely when a faster flavor is offered, and the specification caps
SLVT at 28% of the cells. LVT and RVT alone meet the clock here (14,298 LVT
and 17,420 RVT cells after routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - tracker-01
   * - cells after synthesis
     - 24,000
     - 29,454
   * - cell area after synthesis (um2)
     - 2,900
     - 4,428
   * - partition outline (um)
     - 57 x 114
     - 68.5 x 137.2
   * - utilization at floorplan, with scan flops
     - 52%
     - 52.0%
   * - utilization after placement
     -
     - 53.9%
   * - WNS / TNS at placement (ns)
     -
     - +0.030 / 0
   * - scan chains
     - 4
     - 730, 730, 730, 731 flops

The floorplan check passes on the floorplan and the placed DEF, and fails as
it should on ``tests/cases/floorplan_bad`` (six faults: aspect, utilization,
macro orientation and edge, two pin sides). ``signoff run --early`` on the
placed DEF gives PARTIAL with lock, placement, exceptions, constrained and
sdc passed, using a draft configuration with the port budgets of the plan.

The placed netlist, with its scan chains, was proved equal to the RTL with
``scan_en`` held at 0 and ``scan_out`` left out on both sides (``make
equiv``). Not checked in this run: hold at placement (-1 ps before the tree,
which is repaired with the tree), and the shift mode beyond its constraints.
