eco-top-03
==========

The last changes to the top's functional ECO (``make eco-top``) on release
1.0's final database, after run eco-top-02: the new flops' parallel clock
leaves in groups, the model check's cause, and a hold repair on scan hops.
The final stage ran in the clean run signoff-clean-03 (commit ``cac6f0a``),
whose figures are below; the attempts before it ran at 4 threads on the
build of a working copy of run signoff-clean-02's inputs, whose files were
lost with that machine, so only the figures written down during those runs
remain.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - L (commit ``60f95fd``)
     - each leaf's new flops halved across the longer side of their box
       until a group holds at most 24, one copy of the leaf buffer a group
     - 37 copies for 418 new flops, 72 nets routed again, 19 cells sized
       for setup, 0 markers, 0 antenna violations; flat timing failed hold
       at FF by 0.24 ps on one scan hop
   * - M (commit ``104427a``)
     - as L, then hold repaired with every cell held and only the nets into
       SI pins free, margin 15 ps
     - 63 hold buffers, 126 nets routed again, 0 markers, 0 antenna
       violations
   * - final (commit ``cac6f0a``)
     - as M, with the steps' shared lines in one file
       (``flow/cpr_top/eco_steps.tcl``)
     - the same figures as M (below)

Clock slew of the parallel leaves
---------------------------------

In run eco-top-02 one copy of a leaf buffer took every new flop of its
leaf, up to 86 of them over 20 um, and 42 clock pins missed the slew limit
at TT (77.5 ps against 60 ps). The tree's own leaves drive 16 to 41 flops.
The clock leaf stage (``flow/cpr_top/eco_clock_leaves.tcl``) now halves a
leaf's new flops across the longer side of their bounding box until each
group holds at most 24, and gives each group its own copy of the buffer,
placed at the group's centre and fed from the leaf's parent net.

Hold on scan hops
-----------------

The copies bring a new flop's clock up to 48 ps ahead of the old leaf of
its scan neighbour. In flat timing of attempt L the hop
``u_fusion.u_west.delta[119]`` QN to ``u_fusion.u_west.delta[89]``/SI missed
hold at FF by 0.24 ps (launch clock 237 ps on a leaf copy, capture
285.6 ps on the old ``clknet_leaf_57``); the next four tight ends were also
SI pins (1.6 to 5.4 ps), and data pins kept 10 ps or more. Setup at SS was
met with 0 ps to spare, and shift hold at FF kept +1.2 ps. The stage now
repairs hold with every cell and every net held except the nets into SI
pins, so buffers go on scan hops alone, whose setup has hundreds of ps to
spare; an old cell whose master changes stops the stage. The margin of
15 ps covers the difference between the stage's own extraction and flat
timing's (the stage saw 5.2 ps where flat timing saw -0.24 ps).

Model check
-----------

Run eco-top-02 left the model check failing by 6.1 ps on
``tracker/sym_out_data[0]``/clk_to_q. Its cause was in the check's make
rules, not in the views: flat timing read the partition's netlist and timing
model from release 1.0's build even when the top was the ECO's, so it joined
release 1.0's partition netlist to the ECO partition's parasitics, and
compared against release 1.0's model. Both now come from the build that the
top stands on (commit ``3072658``). On the build of attempt L the four arcs
came within 1.7 ps: ``sym_out_data[0]`` clk_to_q 318.4 ps against 317.7 ps
flat (+0.7), ``sym_in_data`` setup -0.5 ps, ``hrdata`` -1.6 ps, ``hwdata``
+1.7 ps.

Final stage
-----------

From the stage's summary (``build/eco/cpr_top/reports/eco_summary.rpt``,
run signoff-clean-03)::

    cells_added 6369
    cells_removed 1684
    cells_resized 14
    cells_moved 0
    nets_rerouted 7566
    split_buffers 1292
    drc_after_route 0
    setup_slow_before_ps 74.8        hold_fast_before_ps 10.7
    setup_slow_after_routed_ps 0.4   hold_fast_after_routed_ps 6.5
    scan_enable_buffers 5            scan_enable_nets_rerouted 6
    clock_leaf_buffers 37            clock_leaf_nets_rerouted 72
    setup_sized_cells 19             setup_sized_nets_rerouted 52
    scan_hold_buffers 63             scan_hold_nets_rerouted 126
    drc_after_clock_leaves 0         antenna_after_clock_leaves 0

The ECO stage took 1,299 s, the scan enable stage 13 s and the clock leaf
stage 106 s, at 4 threads.

Timing and frozen figures, before and after
-------------------------------------------

Release 1.0's top against the top's ECO, both from run signoff-clean-03
(sign-off figures of ``cpr_top`` and ``cpr_top_eco``, flat timing from
``make top-flat-timing`` and ``make eco-top-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup, func, SS (sign-off)
     - +75.2 ps
     - +1.3 ps
   * - Hold, worst mode and corner (sign-off)
     - +10.0 ps
     - +4.6 ps (FF)
   * - Flat timing, setup SS, hold FF
     - +16 ps, +9 ps
     - +1 ps, +5 ps
   * - Clock insertion, skew (flat)
     - 438.7 ps, 33.4 ps
     - 475.8 ps, 60.1 ps
   * - Cells placed, cell area
     - 4,893.4 um2
     - 40,407 cells, 5,516.6 um2 (61.5%)
   * - Power on the workload, TT
     - 222.8 mW
     - 231.9 mW
   * - Static IR drop, worst rail
     - 1.01%
     - 1.04%

The frozen check's figures for the top: 6,474 cells added (the stage's
6,369, the 5 scan enable buffers, the 37 leaf copies and the 63 hold
buffers), 1,684 removed, 14 resized, 0 moved, 13,389 nets routed again;
ports, pins, pin order and outline kept.

The layout picture ``runs/cpr_top_eco.png`` was drawn from the final DEF of
this run.
