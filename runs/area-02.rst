area-02: the partition back to 52% of its outline
=================================================

Release 2.0's partition started at 4,177.9 um2 of cells in release 1.0's
outline, 55.4% of the core, and run area-01 showed where the area sat.
This run applies the plan's section Area to the RTL (commit ``8c086be``)
and lays both levels out from it. The outline, the pin tables and the
top's abstract stay as in release 2.0.

Steps
-----

Each change was synthesized on top of the ones before it, and the floorplan
was made from each netlist (exports of ``4b6da36`` with the changed files,
built under ``/var/cache/areawork/var``). The floorplan count includes the
scan increment of every flop. Synthesis draws the cells anew after any
change of the text, which moves a netlist by up to about 2%, so a single
step's figure carries that noise.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Synthesized area, um2
     - Floorplan cells, um2
     - Step, um2
     - Utilization
   * - release 2.0
     - 3,001
     - 4,463.7
     - 4,177.9
     -
     - 0.554
   * - corrector column parts and carry
     - 2,849
     - 4,422.6
     - 4,125.7
     - -52.2
     - 0.548
   * - delay line mask
     - 2,850
     - 4,410.4
     - 4,113.6
     - -12.1
     - 0.546
   * - refiner ranges
     - 2,813
     - 4,404.4
     - 4,104.9
     - -8.7
     - 0.545
   * - correlator magnitude above bit 13
     - 2,800
     - 4,358.0
     - 4,057.6
     - -47.3
     - 0.540
   * - load conditions behind the gates
     - 2,800
     - 4,182.6
     - 3,882.2
     - -175.4
     - 0.519

The floorplan log of the final sources reads::

    core size: cells 3882.2 um2, macros 515.0 um2, core 64.58 x 131.22 um, die 66.74 x 133.38 um, utilization 0.519

The synthesis estimate meets the clock with 1 ps to spare, as release 2.0's
did with 3 ps. Synthesis for area (its area goal) gave 3,880.7 um2 on the
same sources, 1.5 um2 less, and was not taken. On release 2.0's sources it
gave 9.9 um2 less.

By unit and class
-----------------

From ``scripts/area_breakdown.py`` on the synthesized netlists, counted as
the floorplan counts them (um2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 2.1
   * - partition top level
     - 34.7
     - 34.6
   * - correlator
     - 1,337.1
     - 1,286.6
   * - delay
     - 196.5
     - 186.4
   * - interpolator
     - 353.1
     - 299.3
   * - inverse
     - 533.6
     - 491.2
   * - refiner
     - 986.3
     - 921.5
   * - corrector
     - 736.5
     - 662.5
   * - total
     - 4,177.9
     - 3,882.2

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - flops
     - 876.5
     - 818.3
   * - scan increment
     - 218.8
     - 204.1
   * - output inverters
     - 103.9
     - 88.1
   * - hold and enable
     - 196.7
     - 35.1
   * - arithmetic
     - 811.0
     - 821.6
   * - other logic
     - 1,967.7
     - 1,910.6
   * - clock gates
     - 2.1
     - 3.9

The hold logic fell by 161.6 um2, the flops, scan increments and output
inverters by 88.7 um2 (201 flops). The remaining 35.1 um2 of hold logic
belongs to registers that keep their load conditions (the cross sum, the
block and previous angles, the inverse's seed and scale, the counters).

Layout
------

The partition was laid out with ``THREADS=4`` in ``/var/cache/areawork``,
first with release 2.0's grid and then with the east strap pair of run
ir-01:

.. list-table::
   :header-rows: 1

   * - Partition at route
     - Release 2.0 (signoff-clean-07)
     - 2.1, grid of 2.0
     - 2.1, east strap pair
   * - setup, hold (ns)
     - +0.019, +0.010
     - +0.020, +0.008
     - +0.018, +0.008
   * - cell area without SRAMs (um2)
     - 4,458.9
     - 4,122.1
     - 4,123.4
   * - utilization at route
     - 0.592
     - 0.552
     - 0.552

At route the hold buffers take 73.1 um2 (88.6 in release 2.0) and the
clock tree 26.0 um2 (18.6), since the partition has fifteen gates in place
of eight.

A first sign-off of this layout (a clean build of ``d0a1d20``) found two
faults. Its hold slack at FF was +1.8 ps, on the estimate bus inputs into
the received estimate, whose gate puts their clock 12 ps behind the
register that the port budgets count from; the flow had read +8.7 ps on
the same path. The hold margin of the partition's repair went from 10 to
16 ps. Its RTL check stopped, because the window sums written from two
gated clocks stayed a two-port memory in the sign-off's RTL reader; the
two rows are now arrays of their own (commit ``8084e30``). After both:

.. list-table::
   :header-rows: 1

   * - Partition at sign-off
     - Release 2.0 (signoff-clean-07)
     - Release 2.1 (build of ``8084e30``)
   * - setup, hold
     - +23.7, +9.6 ps
     - +30.2, +11.6 ps
   * - cell area at route
     - 4,458.9 um2
     - 4,142.9 um2
   * - power at TT
     - 18.68 mW
     - 18.02 mW
   * - static drop
     - 0.481%
     - 0.287% The layout's own power report on the routed partition (``make
power-report``, TT, without the SRAM adders of the limits) gives 13.1 mW:
sequential 2.48, combinational 3.96, clock 0.92 and SRAMs 5.79 mW.

The top, laid out from the final partition views with ``THREADS=4``,
reached +0.048 ns of setup and +0.011 ns of hold after its ECO with no
router violation (release 2.0: +0.034 and +0.008 ns). Sign-off read +48.2
and +8.9 ps, 5,600.3 um2 of its own cells and 159.69 mW for the
subsystem. Flat timing gave +20 ps of setup at SS and +12 ps of hold at FF
(release 2.0: +14 and +8 ps).

Three figures came out worse than release 2.0's, all within their limits.
The insertion delay reaches 492.2 ps (484.0) and the skew 44.4 ps (40.3),
with the latest sinks in the top's fusion halves. The top's SLVT share is
9.39% (6.64%), almost all of it 548 input buffers of the symbol lanes. The
least hold arc of the partition's view at ``sym_in_*`` rose from 2.7 to
31.9 ps at SS, which we take to be the cause: the top delays its lanes to
meet those arcs, and its repair then meets setup on those ports with SLVT
buffers. This was read from the views and the netlist, not traced path by
path, and these figures were not improved in this run.

Function
--------

``make release-match`` compares every output of both levels in every cycle
with release 2.0's RTL and with the ungated RTL of ``ec5d25e``, with
``scan_en`` low. All four runs pass::

    1f68c2b top: RELEASE MATCH PASS cycles=600051 compared=1222160
    1f68c2b tracker: RELEASE MATCH PASS cycles=1200000 compared=1199991
    ec5d25e top: RELEASE MATCH PASS cycles=600051 compared=1222160
    ec5d25e tracker: RELEASE MATCH PASS cycles=1200000 compared=1199991

The first run, with ``scan_en`` pulses at random as release 2.0 was
matched, failed at the top at core cycle 23,971 on ``sym_out_valid``
(``de`` against ``ff``), because the registers that now load on every edge
of their gate also load while ``scan_en`` holds the gate open. This is the
reason the match now runs with ``scan_en`` low (plan, section Area). The
locked testbench passes at the partition (``signoff run
signoff/tracker.toml --only design,bench``), with 7 cycles in the DD loop
and a phase-step recovery of 111 cycles.

Not checked here
----------------

- The per-step figures include synthesis's new draw of the cells; only
  the first and last rows are exact for their sources.
- Sign-off, the mutation test and the own checks of the new layouts are
  in the records of the clean run.
