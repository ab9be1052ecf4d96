Integration notes
=================

``cpr_top`` is delivered as one hard macro for the chip. It contains eight
placed copies of the partition ``tracker``, the fusion logic, the AHB-Lite
register slave, the clock roots and the PLL ``cpr_pll``. The PLL is a
black-box cell in our GDS, and the analog team's layout replaces it. Its
views (LEF, Liberty, behavioural model) were written from the analog team's
summary. The pins and registers are described in the Interface document.

Placement and pins
------------------

The macro is placed in R0, with its north edge facing the equalizer and the
demapper. Its LEF gives no symmetry. The plan derives the outline (section
Floorplan), and the LEF abstract gives the exact size of each build. The
partitions stand in a row along the north half, lane 0 at the west end, and
the PLL sits on the centre line 10 um above the south edge.

Every signal pin is on M5, on the north or the south edge:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``sym_in_*``, ``sym_out_*`` of lane p
     - north
     - above partition p
   * - ``clk_to_eq``, ``clk_to_dm``, ``core_ready``
     - north
     - in the channel between partitions 3 and 4
   * - ``scan_in``, ``scan_out`` 0 to 15
     - south
     - west end
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - south
     - within 100 um west of the PLL keep-out
   * - ``ref_clk``, ``rst_n``, ``pll_lock``, ``scan_clk``, ``scan_mode``,
       ``scan_en``
     - south
     - within 30 um east of the PLL keep-out
   * - ``scan_in``, ``scan_out`` 16 to 35
     - south
     - east of those, to the east end

The macro routes its signals on M1 to M7. M8 and M9 carry power, and the
chip may use them above the macro only for its own power mesh.

PLL keep-out
------------

The PLL (45 x 30 um) has a 10 um halo on every side, which reaches the
south edge of the macro. On M1 to M7 the only wires in the PLL and its
halo are the PLL's own pin connections, which leave its north-edge pins
straight north on M5 inside the pin window (the outer pins with 0.5 um to
spare). No cell, via or other net is placed there, by us or by the chip.
Only supply straps on M8 and M9 and their V8 vias cross the keep-out. Above
the PLL these are AVDD and AVSS alone, and the chip's mesh must stop short
of that area as our VDD straps do. ``make top-check-keepout`` checks the
routed layout against this rule.

Power
-----

VDD and VSS come from M9 bumps on a 20 um checkerboard, so each rail
repeats every 40 um in x and y. The grid expects a bump centre at every
point (20i, 20j) um from the macro's origin (i, j from 1), VDD where i + j
is even and VSS where it is odd. The VDD and VSS pins are our M9 straps,
which come in pairs every 8 um, so two straps of each net pass under every
16 um pad. The static drop budget is 2% in all, 0.5% inside a partition and
1.5% at the top.

AVDD and AVSS are a separate 0.7 V supply for the PLL alone, from four
dedicated bumps directly above it (two a net). Their pins are four M9
straps a net over the PLL. The PLL draws 6 mW, as its Liberty states.
Sign-off adds the 6 mW of the limits to it, so the AVDD drop is judged at
12 mW.

On the workload, at the typical corner, the subsystem draws 159.69 mW in
release 2.1, of which each partition draws 18.0 mW (run signoff-clean-08).
Release 1.0 drew 222.8 mW, release 1.1 231.9 mW and release 2.0 164.84 mW. The SRAMs' share rests
on their typical-only views, and the figure counts the PLL at 12 mW.

Clocks
------

``clk_core`` (1.0 GHz) starts at the PLL's output pin and passes a clock
multiplexer north of the keep-out, which selects ``scan_clk`` in test.
``hclk`` is asynchronous to it and has its own multiplexer.

``clk_to_eq`` and ``clk_to_dm`` are divide-by-1 copies of ``clk_core``,
taken at the root and carried up the channel between partitions 3 and 4.
Their trees are given 150 to 200 ps from the PLL's output pin at SS, and
``make top-clock-targets`` checks that window. In shift they carry
``scan_clk``. They come out at 169.9 to 194.9 ps at SS, and our registers
and SRAMs see ``clk_core`` 352.5 to 438.7 ps after the same pin (run
signoff-clean-01). In release 1.1 the figures are 170.7 to 195.8 ps and
361.9 to 475.8 ps (run signoff-clean-05), in release 2.0 159.8 to 183.0 ps
and 388.9 to 484.0 ps, clock gates included (run signoff-clean-07), and in
release 2.1 159.3 to 182.5 ps and 390.3 to 492.2 ps (run
signoff-clean-08). The subsystem's Liberty model
holds no arc to these outputs, because the core clock starts inside it, so
the chip takes these latencies from here.

The neighbours time the symbol lanes against these clocks. Our constraints
give them, counted from the mean clock arrival at our registers:

.. list-table::
   :header-rows: 1

   * - Pins
     - Delay outside the macro, max / min (ps)
   * - ``sym_in_*``
     - 450 / 0 (input delay)
   * - ``sym_out_*``, ``core_ready``
     - 400 / 0 (output delay)
   * - ``ahb_*`` inputs, ``hresetn``, on ``hclk``
     - 1000 / 0 (input delay)
   * - ``ahb_*`` outputs, on ``hclk``
     - 900 / 0 (output delay)

Reset and ``core_ready``
------------------------

Resets are applied in this order:

1. ``rst_n`` is held low for at least 8 ns with ``ref_clk`` and ``hclk``
   running, and ``scan_mode`` and ``scan_en`` low. ``hresetn`` resets only
   the AHB-Lite interface and needs at least two ``hclk`` edges while low.
2. After ``rst_n`` rises, the PLL leaves reset on the 18th ``hclk`` edge
   that samples it high, or later if ``PLL_CONTROL.hold`` is set or
   ``scan_mode`` is high (Interface, section Clocks and resets), and
   locks.
3. The core domain leaves reset once the PLL has locked, applies the
   register file by itself and raises ``core_ready``.
4. Software programs the register file, waits until ``STATUS.apply_busy``
   reads 0, and writes ``CONTROL.apply``. The automatic apply of step 3
   keeps ``apply_busy`` high until a few ``hclk`` cycles after
   ``core_ready`` rises, and a write of ``CONTROL.apply`` while it is high
   gets ERROR.

The equalizer must keep ``sym_in_valid`` low while ``core_ready`` is low.
After ``core_ready`` rises, the first valid run starts at block cycle 0 of a
new grid, in the same cycle on every enabled lane. A loss of lock resets
the core domain, which applies again by itself, and the lanes restart the
same way once ``core_ready`` is high again. ``core_ready`` is registered
on the core clock and holds its last value while ``PLL_CONTROL.hold`` stops
that clock. Software therefore stops the lanes before it sets ``hold`` and
waits for the output to drain, which takes 132 core cycles after the last
valid input. ``STATUS.core_in_reset`` shows the state meanwhile. After
``hold`` is cleared, the lanes start again only once
``STATUS.core_in_reset`` reads 0 and ``core_ready`` is high.

Partition budgets
-----------------

The partition is timed alone against budgets at its pins. They and their
derivation are in the plan, section Partition port budgets. The flat
timing of both levels checks them.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff`` from the
signed-off databases, without rebuilding anything:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``cpr_top/``
     - merged GDS (the PLL a cell without layout), LEF abstract, Liberty at
       SS, TT and FF, gate netlist, SPEF at each corner, SDC for ``func``
       and ``shift``
   * - ``tracker/``
     - GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, gate netlist,
       SDC for ``func`` and ``shift``
   * - ``pll/``
     - LEF, Liberty at SS, TT and FF, behavioural model and its package

The SDC of each level and mode is the project's, read once on the final
netlist and parasitics and written out again. The project's SDC places its
port budgets at the mean clock arrival of the layout through a helper of
the sign-off command, and the copy names the register that was chosen
(``-reference_pin``), so it needs no helper.

Each level has one SPEF, which goes out under the name of every corner,
because ASAP7 has one set of extraction rules. It comes from the extractor
that sign-off runs, and the flat timing and the top's Liberty model are
timed on the same files. ``MANIFEST.txt`` lists each file with its size,
SHA-256, the make target that wrote it and the commit. The target fails if
a file is missing, or if a stage's stamp shows that its inputs have changed
since the file was written.

Every view is rebuilt from the repository with these targets, in order:

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``make signoff``
     - both levels from the RTL to GDS, the top's views, sign-off of both
       levels and the project's own checks
   * - ``make top-spef``
     - both levels' parasitics, for flat timing and the hand-off
   * - ``make model-check``
     - the Liberty models against flat timing, arc by arc
   * - ``make handoff``
     - the collection and its manifest

The single stages are ``make views`` (the partition to its views),
``make top-finish`` and ``make top-views``.

The Liberty models are compared with flat timing at SS by
``make model-check``, for a setup and a clock-to-output arc of each level
and for the latency of ``clk_to_eq``. A figure more than 5 ps from flat
timing fails, as does an arc that the model lacks unless
``tests/model_explained.txt`` gives the reason (``clk_to_eq`` only). In run
signoff-clean-01 the four compared arcs were within 1.5 ps.

Changes in release 1.1
----------------------

Release 1.1 is a functional ECO on release 1.0's routed databases of both
levels (``doc/release-1.1.rst``). For the chip:

- Nothing changes at the pins or the outline: the same ports, pin shapes,
  layers, pin order and die size at both levels, the same PLL keep-out and
  the same power grid and bump pattern. The sign-off command's frozen check
  holds each against release 1.0's database.
- The views must be taken again as a set: GDS, LEF abstract, Liberty at
  SS, TT and FF, gate netlist, SPEF and the hand-off SDC. ``make
  eco-handoff`` writes them to ``build/eco/handoff`` with a manifest, as
  ``make handoff`` does for release 1.0 (run release-1.1). The top's LEF
  abstract, written again from the ECO's layout, is byte for byte release
  1.0's; the partition's adds obstructions over the whole die on the SLVT
  implant layers, since its ECO placed SLVT cells. Every other view changes
  in content.
- The register map, reset order and ``core_ready`` are unchanged. The
  estimate round trip grows from 23 to 25 cycles, inside the macro, against
  the limit of 32.
- Timing against the chip: the port budgets are unchanged; ``clk_to_eq``
  and ``clk_to_dm`` lie at 170.7 to 195.8 ps, inside the window of 150 to
  200 ps. Power on the workload rises from 222.8 to 231.9 mW at TT, the
  static drop from 1.01% to 1.04% of the worst rail.
- The top's setup slack at SS inside the macro is +1.3 ps; a chip-level
  derate above the 5% the project signs off with is not covered.

Changes in release 2.0
----------------------

Release 2.0 is release 1.1's function with clock gating, laid out anew at
both levels (``doc/release-2.0.rst``). For the chip:

- The outline, pins, pin order and layers of both levels are release
  1.0's, as are the PLL keep-out, the power grid and the bump pattern. The
  flow places every pin from a table written from release 1.0's layout, and
  the top's LEF abstract is byte for byte release 1.1's. The partition's
  logic fills more of its core (55.4% at the start).
- Every view is new and must be taken as a set from ``make handoff`` (run
  release-2.0).
- The register map, reset order, ``core_ready`` and the latencies are
  unchanged. ``scan_en`` now also opens every clock gate, so it must be
  held low in function, as before.
- ``est_in_block`` and ``est_in_data`` between the fusion and the
  partitions now hold between estimates. They are read only with
  ``est_in_valid``, so nothing outside the macro sees the change.
- Power on the workload falls from 231.9 to 164.84 mW at TT. Because the
  gates follow the pilot blocks, the current now has a component at the
  block rate (one block every 64 cycles, 15.6 MHz), which the chip's
  supply network sees at the macro's edge.
- ``clk_to_eq`` and ``clk_to_dm`` lie at 159.8 to 183.0 ps, inside the
  window of 150 to 200 ps.

Changes in release 2.2
----------------------

Release 2.2 repairs five faults of function that showed at the pins of
``cpr_top`` (run repair-01). For the chip:

- A write that ``hresetn`` cuts before it completes changes nothing. A
  write that takes a wait state acts when it completes, at the end of the
  cycle after the wait state.
- The register file takes ``rst_n`` through a two-flop synchronizer, so the
  AHB-Lite outputs change only at ``hclk`` edges. A transfer that completes
  at the second edge that samples ``rst_n`` low or earlier ends as usual
  (Interface, section AHB-Lite slave, gives the full rule).
- The PLL is held in reset at once while ``scan_mode`` is high, whether or
  not ``scan_clk`` runs, and leaves reset once, on the 17th or 18th ``hclk``
  edge after ``scan_mode`` falls (the 17th when it falls while ``hclk`` is
  high, because the clock root then switches to ``hclk`` with a rising edge,
  run pll-release-01).
- A lane's ``sym_out_valid`` falls when an apply enables it and rises after
  two fused estimates. An estimate that misses its segment, a gap of 8
  cycles or more included, is dropped.
- The partition is timed with 40 ps of setup uncertainty on its clock, the
  top's figure.
- Outlines, pins and layers of both levels are release 2.1's. Every view is
  new and must be taken as a set from ``make handoff``.
- The channel between the PLL halo and the partitions is 17.77 um, over the
  12 um allowed for plain channels. The floorplan is release 2.1's, and
  ``make top-check-channels`` reports it.

Changes in release 2.1
----------------------

Release 2.1 brings the partition's logic back to 52% of its outline
(``doc/release-2.1.rst``). For the chip:

- The outline, pins, pin order and layers of both levels are release
  2.0's, as are the PLL keep-out and the bump pattern. The top's LEF
  abstract is byte for byte release 2.0's. The partition starts at 51.9% of
  its core.
- The partition's grid has one more M5 strap pair at its east core edge,
  under the M6 straps that are its supply pins; the supply pins are
  unchanged.
- Every view is new and must be taken as a set from ``make handoff`` (run
  release-2.1).
- The register map, reset order, ``core_ready``, the latencies and every
  output in every cycle are release 2.0's with ``scan_en`` low. With
  ``scan_en`` high the gates are open and some registers behind them load
  on every edge, so, as before, ``scan_en`` must be held low in function.
- Power on the workload falls from 164.84 to 159.69 mW at TT.
- ``clk_to_eq`` and ``clk_to_dm`` lie at 159.3 to 182.5 ps, inside the window of
  150 to 200 ps.

Estimates
---------

The SRAMs of the partition have typical views only. At SS and FF they take
twice the cells' derate (10%). These figures rest on those views and are
estimates:

- slack on every path into or out of an SRAM, at both levels
- the partition's Liberty arcs that include such paths
- the power of the partition and of the subsystem
- the static drop on VDD and VSS

The PLL's power is what its Liberty states, so the AVDD and AVSS drop is an
estimate as well.

Known limits
------------

- The subsystem's Liberty model has arcs for the ``hclk`` pins only. The
  core clock starts inside the macro at the PLL, so the symbol lanes,
  ``core_ready`` and the forwarded clocks have no arcs. They are timed with
  the budgets and latencies above.
- In release 1.0 the decision-directed loop can stay off lock after a
  lasting phase step of 60 degrees or more. Release 1.1 recovers from every
  step within 384 cycles (plan, section Phase steps).
- The rule deck was run on a sample of the die's windows, as the sign-off
  command does at this size.
