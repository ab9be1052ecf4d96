eco-top-02
==========

Further attempts at the top's functional ECO (``make eco-top``) on release
1.0's final database, at 4 threads in working copies, each from the inputs
of run signoff-clean-02 (commit 03cfb63). Release 1.0's top started at
+74.8 ps of setup and +10.7 ps of hold. Every attempt took the same logic
difference (418 registers added, 382 changed, 1,684 cells swept).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup SS at placement
     - Global route
     - Detailed route
   * - A
     - estimates from the extraction rules, routability-driven placement of
       new cells, markers mended after the route
     - -158.8 ps
     - 331 tracks over on 303 gcell edges
     - 2,363 markers, 2,505 after mending; extraction refused (RCX-0577)
   * - B
     - as A, without routability, new cells at density 0.35
     - -222.6 ps
     - 642 tracks over
     - stopped
   * - C
     - as A, without routability
     - -182.5 ps
     - 628 tracks over
     - 2,448 markers; extraction refused
   * - E, F
     - new cells kept out of 40 or 60 um columns beside the keep-out and a
       10 or 14 um band above it
     - -305.7 ps, -588.7 ps
     - not reached: the placement check failed on release 1.0's cells
       under the blockages
     -
   * - G, H
     - one or two sites of padding beside each new cell
     - -69.8 ps, -121.5 ps
     - 460 and 535 tracks over
     - 2,323 markers (G), stopped
   * - I
     - new cells keep clear of a 5 um ring round the keep-out's north part
     - -84.3 ps
     - 248 tracks over on 240 edges
     - converged to 0 markers; setup -121.6 ps after the repair on
       extracted routes
   * - J
     - as I with an 8 um ring
     - -118.8 ps
     - 374 tracks over
     - 736 markers; extraction refused
   * - K2
     - as I; split buffers sized by repair (the list of new cells had
       missed them), and every split buffer beside its old driver
     - +20.7 ps
     - 341 tracks over
     - 503 markers; stopped
   * - K3
     - as K2, with the split buffer beside the driver only where a new load
       lies over 20 um away; markers get a second route before mending
     - +21.1 ps
     - 362 tracks over
     - 80, then 30, then 27 after mending, 0 in the repair's rounds; setup
       +0.4 ps and hold FF +6.5 ps on extracted routes; 57 scan enable pins
       of new flops at 542 ps of slew
   * - K4
     - as K3 with a reach of 40 um
     - +19.5 ps
     - 364 tracks over
     - 675 markers; extraction refused
   * - K5
     - as K3, with new flops' scan enable pins handed to split buffers
     - +19.4 ps
     - 341 tracks over
     - 500 to 770 markers in the repair's rounds; stopped

Attempts I to K5 ran from commits 3e125db and 78e3de7 (K2 to K4 in working
copies between them).

Cause
-----

The detailed route failed at the two north corners of the PLL's keep-out
(x = 279.5 and 344.5 um, y = 50 um): global routing gave the gcells there
a horizontal capacity of three to five tracks, where the clock trunk runs
east and west above the halo, against a usage of six to nine. New cells
whose connections lie on both sides of the PLL started inside the keep-out
and were pushed to its nearest edge, so they piled up at these corners
(the congestion report of attempt A lists them at 343.6 to 345.9 um). A
5 um ring of placement blockages round the north part of the keep-out (I)
moved them to gcells of full capacity and the route closed. An 8 um ring
(J) pushed them far enough to crowd other places.

The ring alone left setup at -121.6 ps on extracted routes. The worst path
started at ``u_fusion.u_west.far_angle[56]``, an old register beside the
east corner, whose Q net now reached a split buffer beside the new loads
across the channel (16.6 fF, 201 ps). The stage's list of new cells had
also missed every split buffer, since ``insert_buffer`` appends a number to
the given name, so they stayed at BUFx2 (53 ps on the same path). With the
real names and, where a new load lies over 20 um from its old driver, the
split buffer beside the driver (K3), the route closed after a second
detailed route and the repair on extracted routes, at +0.4 ps.

K3 left 56 scan enable pins of new flops at 542 ps of slew on one old scan
enable net, which the stage holds. Handing them to split buffers in the
stage (K5, from 78e3de7) broke the route again (500 markers), so a scripted
stage on the routed database (``flow/cpr_top/eco_scan_enable.tcl``) now
hands them to 5 BUFx4 buffers in groups of up to 12 within 20 um squares,
legalizes only those, and routes the 6 touched nets again: 0 markers, 0
antenna violations, no slew violation.

A first sign-off of that database (working copy of 9bf9a62 on the build of
signoff-clean-02) passed frozen, equiv, slack (42 of 42), electrical, lvs,
power and rtl, and failed clocks: 111 of 5,494 register clock pins over the
clock slew limit at TT (69.7 ps against 60 ps, worst
``u_fusion.u_west.pivot_angle_11[0]``), since the stage hangs each new flop
on the leaf of a nearby old flop. A second scripted stage
(``flow/cpr_top/eco_clock_leaves.tcl``) gives each such leaf a copy of its
buffer, fed from the same net, which takes the new flops: 30 buffers for
the 418 new flops, 65 nets routed again, 0 markers. That sign-off was
stopped for the new database.

The second sign-off (working copy of b6ca011) failed setup at SS by 4.0 ps
on one endpoint, ``u_fusion.u_east.first_8`` to
``u_fusion.u_east.lane_step_10[63]`` (flat timing: -4.7 ps), because the
parallel leaves bring the new flops' clock earlier; paths from the new
flops kept +44.5 ps. Every check that ran before it was stopped passed,
clocks included. The clock leaf stage then sized every cell that the
ECO added (clock buffers aside) on extracted routes, with every other cell
and net held: 1,498 cells sized (2,521 of the repair's 2,794 changes were
threshold flavour), 3,940 nets routed again, 0 markers. Flat timing passed
(below), but the third sign-off (working copy of 2489863) failed frozen
placement: legalization had moved one old cell, ``_36039_``, by one site.
Slack (42 of 42), electrical, equiv, lvs, bench, coverage and the other
checks that ran before it was stopped passed. The sizing now keeps to cells
of failing paths (14 cells: 10 up, 4 in threshold flavour, 33 nets routed
again, 0 markers), and a cell that legalization moves without being sized
stops the stage (commit 2d16dcc).

The partition's ECO keeps its signed-off behaviour (split buffers held as
inserted): with the name fix it changed (10,145 cells added in place of
10,420), which changed its views, the top's synthesis of the patched RTL
and the top's cones.

Final stage (K3 and the scan enable stage)
------------------------------------------

From the stage's summary (``build/eco/cpr_top/reports/eco_summary.rpt``)::

    cells_added 6369
    cells_removed 1684
    cells_resized 14
    cells_moved 0
    nets_rerouted 7566
    split_buffers 1292
    drc_after_route 0
    antenna_after_route 0
    setup_slow_after_routed_ps 0.4
    hold_fast_after_routed_ps 6.5
    scan_enable_buffers 5
    scan_enable_nets_rerouted 6
    drc_after_scan_enable 0

and from the clock leaf stage::

    clock_leaf_buffers 30
    clock_leaf_nets_rerouted 65
    drc_after_clock_leaves 0
    antenna_after_clock_leaves 0
    setup_sized_cells 14

Own checks on the databases of the working copy of 2489863 (the sizing of
every new cell, one commit before the final one)::

    flat func slow: setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat func fast: setup WNS 0.367 ns, TNS 0.000 ns, hold WNS 0.001 ns: pass
    flat shift slow: setup WNS 0.251 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat shift fast: setup WNS 0.593 ns, TNS 0.000 ns, hold WNS 0.001 ns: pass
    clock targets met: insertion 492.7 <= 600.0 ps, skew 75.4 <= 100.0 ps
    clk_to_eq: 170.7 to 195.8 ps, clk_to_dm: 170.7 to 195.8 ps: pass
    top scan shift PASSED: 36 chains, 29414 flops, 40642 bits compared
    VT SHARE PASS: SLVT 10.71% top, 10.51% partition, 10.54% overall
    KEEPOUT PASS: no cells, no other shapes on M1-M7 or V1-V6
    model check FAILED: tracker/sym_out_data[0]/clk_to_q model 310.5 ps,
      flat 316.6 ps (-6.1 ps against a bar of 5 ps)

On the final databases (commit 2d16dcc, build of the working copy)::

    flat func slow: setup WNS 0.006 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat func fast: setup WNS 0.367 ns, TNS 0.000 ns, hold WNS 0.001 ns: pass
    flat shift slow: setup WNS 0.255 ns, TNS 0.000 ns, hold WNS 0.027 ns: pass
    flat shift fast: setup WNS 0.595 ns, TNS 0.000 ns, hold WNS 0.001 ns: pass
    clock targets met: insertion 491.5 <= 600.0 ps, skew 75.4 <= 100.0 ps
    clk_to_eq: 170.7 to 195.8 ps, clk_to_dm: 170.7 to 195.8 ps: pass
    top scan shift PASSED: 36 chains, 29414 flops, 40642 bits compared
    VT SHARE PASS: SLVT 10.73% top, 10.51% partition, 10.54% overall
    KEEPOUT PASS
    model check FAILED: tracker/sym_out_data[0]/clk_to_q -6.1 ps (bar 5 ps)

Hold at FF has 1 ps left in flat timing, in the fusion's new logic
(``u_fusion.u_west.phase_step[2]`` to ``pivot_step_11[6]``).

The model check's miss is an arc of the partition's ECO views, and it was
the same before the clock leaf stage (run on the database of K3 with the
scan enable stage); its cause is not found.

Sign-off of the final databases
-------------------------------

``signoff run signoff/cpr_top_eco.toml -j 8 --record`` on that build (not a
clean run; commit 2d16dcc) failed clocks, and was stopped before drc,
mutants, levels, goals and record had reported, to land the session::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv, rtl, bench, gatesim, coverage, lvs, routing, power, ir,
          crossings, grid, macros, sdc, exceptions, constrained, corners,
          parasitics, placement, size, structure, design, lock, rebuilt
    FAIL  clocks       11 of 13 items passed
      fail slew/func/TT: 77.458 ps (at most 60), u_fusion.u_west.pivot_step_11[8]$_DFFE_PP_/CLK; 42 of 5494 pins over

The parallel leaves took the clock slew misses from 111 pins (69.7 ps) to
42 (77.5 ps): a leaf's copy takes every new flop of that leaf, up to a few
dozen, so the busiest copies are now over the limit themselves. The next
step is to split each copy's flops into groups, as the scan enable stage
does. ``signoff run signoff/tracker_eco.toml`` on the same build gave
SIGNOFF PASS (31 passed).

The scan enable stage's own extraction reads the long channel wires
differently from the extraction that sign-off and flat timing use (the
clock trunk 120 ps faster), so it reports no slack.
