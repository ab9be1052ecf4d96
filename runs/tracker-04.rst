tracker-04: pins on M5 and SRAM straps
=======================================

This run takes the partition from synthesis to views again with two changes
to the floorplan: every pin on M5, and M5 straps of its own over each SRAM.
It is on the RTL and synthesis script of ``38e1457``. The synthesis script
had changed since tracker-03, so the netlist grew to 29,523 cells and the
partition to 68.36 x 136.62 um.

Pins
----

Pin placement had been free to use M3 or M5 on the north and south edges,
and it put 256 pins on M3 and 186 on M5. The mirrored copies at the top can
be aligned to the track grid of one layer only, and the M3 (36 nm) and M5
(48 nm) grids have no common axis, so the M3 pins of every MY copy were off
track. All 442 pins are now on M5 tracks, the estimate pins within 0.5 to
28.5 um of the west edge. The floorplan check now fails a signal pin that is
not on M5 or not on the M5 track grid. On its bad case at the place stage
it now reports eight failures: the five it found before, both pins off the
M5 grid, and the missing ``scan_en`` port, where it used to stop with a Tcl
error.

IR drop
-------

The full sign-off run on the layout of tracker-03 failed the drop limit on
both nets at the history SRAM::

    FAIL  ir           0 of 2 items passed, 795 s
            fail drop/VDD: 1.1254 % (at most 0.5), 7.88 mV at u_correlator.u_history.u_macro (5.26, 34.464)
            fail drop/VSS: 1.0759 % (at most 0.5), 7.53 mV at u_correlator.u_history.u_macro (5.26, 34.464)

Each SRAM draws about 5.4 mW (``power/instances.tsv`` of the run). Its
supply comes in on 18 M4 strips a net, 96 nm wide, and only the two core
strap pairs crossed them, 5.4 um apart. The current ran up to 3.7 um along
the strips and through a few V4 and V5 cuts. The SRAM grid now has its own
M5 straps, 0.12 um wide at a pitch of 0.54 um, joined to the M4 strips and
to the M6 straps. Its halo was cut from 2 um to 1 um, because the core
straps otherwise stopped short of the first rail above the delay buffer's
row cut.

The sign-off solver, run on scratch layouts, gave 0.41% with the SRAM
straps at 1.08 um, which left too little margin, and 0.31% at 0.54 um. The
sign-off run of the final layout confirms the finer pitch::

    PASS  ir           2 of 2 items passed, 792 s
    Worstcase IR drop: 2.21e-03 V
    Percentage drop  : 0.32 %

The worst point is now a clock buffer beside the delay buffer
(``clkbuf_sram_1``), no longer an SRAM.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tracker-03
     - tracker-04
   * - pins on M3 / M5
     - 256 / 186
     - 0 / 442
   * - IR drop VDD / VSS (%)
     - 1.13 / 1.08
     - 0.32 / 0.32
   * - setup slack, sign-off, SS (ns)
     - +0.025
     - +0.029
   * - hold slack, sign-off, FF (ns)
     - +0.007
     - +0.004
   * - setup / hold slack after routing (ns)
     - +0.015 / +0.007
     - +0.021 / +0.007
   * - WNS / TNS at placement (ns)
     -
     - +0.025 / 0
   * - cells / cell area after routing (um2)
     - 30,784 / 4,776
     - 31,427 / 4,827
   * - utilization after routing
     - 54.9%
     - 54.7%
   * - partition outline (um)
     - 67.88 x 135.81
     - 68.36 x 136.62

The slacks do not compare closely, since the netlist changed. The worst
hold paths at FF are the ``est_in_data`` inputs against their minimum input
delay of 0. The worst setup path is again in the matrix inverse
(``u_interpolator.u_inverse.progress[3]`` to ``product[3][26]``).

Scan shift
----------

The routed netlist now has a shift simulation of its own (``make
scan-shift``), with scan_en high and a 10 ns clock. A random pattern goes
through each chain, and every bit must come out exactly one chain length
later, inverted by each flop on the way. Before that the output must stay
unknown::

    chain 0: 730 flops, 257 bits compared, 0 mismatches, 0 known bits early
    chain 3: 730 flops, 257 bits compared, 0 mismatches, 0 known bits early
    scan shift PASSED: 4 chains, 2920 flops, 986 cycles at 10.0 ns

``make scan-shift-bad`` ties the SI pin of one flop to ``scan_en`` in a copy
of the netlist, and the run fails on that flop's chain::

    chain 3: 730 flops, 257 bits compared, 124 mismatches, 340 known bits early

Open
----

The sign-off run covered the timing, layout, deck and logic groups. DRC
passes on 36 of the die's 98 windows, with no marker outside the rules that
stock blocks break, and LVS, routing, grid, power and timing pass. The
workload simulation (gatesim) and the goals were not judged here. The
workload fails on the synthesized netlist as well as the routed one, at an
assertion of the PLL model in the top's testbench, so it is not a matter of
this layout.

The logic check against the RTL fails, twice in a row on the same files::

    FAIL  rtl          5 of 6 items passed, 562 s
            fail registers: 261 of 2460 registers' next states differ from the RTL: u_corrector.corrected[0], ...
            note: 473 registers of the RTL have no partner: u_refiner.term_register[42], ...
            note: 460 registers of the final netlist have no partner: u_corrector.column_imag[0][0][0][0], ...

The registers without a partner are exactly the bits of the four arrays of
more than one dimension (``column_real``, ``column_imag``,
``current_matrix`` and ``term_register``). The RTL reader numbers their bits
flat (``term_register[42]``), synthesis by each index (``[3][9]``), so they
cannot pair by name, and the 261 registers that differ are those fed from
them. The routed netlists of tracker-03 and tracker-04 give these flops
the same names. The check was run on three combinations to find the cause:

.. list-table::
   :header-rows: 1

   * - Layout scripts
     - Synthesis script
     - rtl
   * - tracker-03
     - before ``947d6db`` (28,599 cells)
     - pass
   * - tracker-04
     - before ``947d6db`` (28,599 cells)
     - fail, the same 261 registers
   * - tracker-04
     - ``38e1457`` (29,523 cells)
     - fail, twice

The check therefore paired these bits on tracker-03 without their names, by
a search that does not succeed on the new layout, although the logic is the
same. The placed netlist of tracker-04 is proved equal to the RTL by ``make
equiv``. The lasting fix is to give the flops of those arrays the names that
the RTL reader gives them, in synthesis. The fallback is a ``[[retimed]]``
entry for the four arrays, which leaves what they feed to the random runs.
Neither is in this run.
