cpr_top-04: shift balance, port buffers and the PLL pin column
==============================================================

This run rebuilt the top from placement to GDS with the four fixes of
cpr_top-03: the bus multiplexer beside the core multiplexer at the root,
pad buffers ahead of the bus tree, a buffer on every switching port, and
no M5 straps in the column above the PLL's pin window.

The tree balanced as follows at placement::

    balance 4: partition flops 345.4 ps, top flops 355.2 ps
    shift balance 0: core tree 318.8 ps, bus tree 117.4 ps
    shift balance 8: core tree 319.0 ps, bus tree 313.4 ps

Detailed routing took 24 minutes on 4 threads, against 17 for
cpr_top-03. Its last repair round reported one violation, and sign-off's
own check of the routing found none. The extra time went
to the north-west corner of the PLL halo, where ``hclk`` and the root of
the bus tree now pass beside the fusion exchange. The routed layout is
``build/cpr_top/final.png``.

Flat timing and clock targets
-----------------------------

::

    flat func slow: setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.024 ns: pass
    flat func fast: setup WNS 0.353 ns, TNS 0.000 ns, hold WNS 0.001 ns: pass
    flat shift slow: setup WNS 0.248 ns, TNS 0.000 ns, hold WNS 0.000 ns: pass
    flat shift fast: setup WNS 0.596 ns, TNS 0.000 ns, hold WNS -0.020 ns: FAIL
    insertion delay: max 432.8 ps (u_tracker_3/u_delay.u_buffer.u_macro/rclk), min 323.9 ps early, skew 59.6 ps
    clk_to_eq: 162.2 to 186.4 ps, window 150 to 200 ps: pass

The shift hold misses fell from 132 endpoints and -41 ps to 5 endpoints
and -20 ps at FF, all of them crossings from the bus flops to the core
flops (``u_flags.clear_request`` to ``u_flags.u_request_sync.stage``).
The two trees were balanced at SS. At FF the bus tree's pad buffers lose
more delay than the core tree, whose delay is mostly wire, so the bus
flops are clocked about 50 ps early there. A hold repair in shift, or
pads of wire rather than cells, is still needed.

Sign-off
--------

``make top-signoff`` (``--only timing,layout``) passed placement, grid,
macros, parasitics, electrical, corners, power and routing. The workload
that stopped on the netlist of cpr_top-03 now runs, with the PLL model of
the current work tree. Three groups fail::

    fail hold/shift/SS: -0.006682 ns (at least 0), u_flags.clear_request$_DFFE_PP_/QN to u_flags.u_request_sync.stage$_DFF_PN0_/D; 1 of 11899 endpoints miss
    fail hold/shift/FF: -0.024081 ns (at least 0), u_flags.clear_request$_DFFE_PP_/QN to u_flags.u_request_sync.stage$_DFF_PN0_/D; 24 of 11899 endpoints miss
    error drop/AVDD: power.sources: ['M9', 320.0, 26.0] lies on no wire of AVDD
    fail drop/VDD: 1.523 % (at most 1.5), 10.7 mV at clkbuf_4_6__f_net3789 (317.466, 50.49)
    fail crossings/func: clk_core to hclk: no bound on the paths to u_registers.holding_offset[22]$_DFFE_PP_/SI

The shift hold misses are those of the flat run. The IR group read the
committed bump sources, which still describe the die of cpr_top-02, so
its AVDD, AVSS and VSS points miss their straps. The floorplan wrote the
sources of the present die to ``build/cpr_top/power_sources.toml``. The
VDD figure is therefore not final either, but its worst point lies at the
clock root, in the column that the M5 straps now leave free.

The crossing comes from the chain order. Chain 32 runs through the bus
flops, but the functional constraints give every ``scan_in`` and
``scan_out`` a budget on ``clk_core`` and then a full false path, which
leaves the port-to-flop crossing without a bound. The two ports of chain
32 need the ``hclk`` budget, or the scan ports a ``set_max_delay`` bound
with ``set_false_path -hold`` in place of the false path. The constraints
were not changed in this run.

Sign-off's own figures: setup slack +0.005 ns, hold slack -0.024 ns
(shift, FF), clock latency 0.430 ns and skew 0.032 ns at the top's own
flops, clock slew 33.5 ps, 448,496 um of signal wire, die 636.93 x
203.85 um.

Both negative cases fail as they must: ``make top-flat-timing-without-spef``
stops with ``FAIL: FLAT_TOP_SPEF is not given``, and
``make top-clock-targets-tight`` with
``FAIL: insertion delay 432.8 ps is over 300.0 ps``.

.. list-table::
   :header-rows: 1

   * - Figure
     - cpr_top-03
     - cpr_top-04
   * - setup WNS, top at SS (ns)
     - +0.031
     - +0.015
   * - hold WNS, top at FF (ns)
     - +0.005
     - +0.010
   * - flat hold, shift at FF (ns)
     - -0.041
     - -0.020
   * - insertion delay, max (ps)
     - 434.4
     - 432.8
   * - skew of late arrivals (ps)
     - 80.7
     - 59.6
   * - neighbour outputs (ps)
     - 162.7 to 186.9
     - 162.2 to 186.4
   * - routing violations at sign-off
     - 2, by the router
     - 0
   * - cells, without taps and fill
     - 32,054
     - 34,605
   * - cell area (um2)
     - 4,649
     - 4,810
   * - SLVT share
     - 27.6%
     - 23.1%

Skew here compares late arrivals at SS, so that the 5% derate between
early and late is not counted as skew. The partitions' figures rest on
their routed netlist, which was not rebuilt since cpr_top-03.
