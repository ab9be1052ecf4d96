Integration notes
=================

``cpr_top`` is delivered as one hard macro with its GDS, LEF abstract,
Liberty views at SS, TT and FF, the final netlist, SPEF and the constraints
by mode. It contains eight placed copies of the partition ``tracker`` and the
PLL ``cpr_pll`` as a black box whose views we wrote from the analog team's
summary. The pins and registers are in the Interface document.

Hand-off views
--------------

``make top-finish`` writes the GDS with the partitions merged to
``build/cpr_top/final.gds``. ``make top-views`` writes the rest to
``build/cpr_top/handoff/`` from the final database: the LEF abstract, Liberty at
SS, TT and FF (each written in a session of its own corner, from
constraints without a driving cell), the final netlist, SPEF at each corner
and the constraints of both modes. The partition's port budgets are in the
plan, section Partition port budgets, and the PLL views are in ``views/``.

Placement and pins
------------------

- The symbol buses lie on the north edge, each lane above its own partition,
  so the equalizer and demapper connect straight down.
- ``clk_to_eq``, ``clk_to_dm`` and ``core_ready`` leave the north edge in the
  channel between partitions 3 and 4.
- AHB-Lite, ``hclk``, ``hresetn``, ``ref_clk``, ``rst_n``, ``pll_lock`` and
  the scan pins lie on the south edge.
- Signals use M1 to M7. M8 and M9 carry power and may be used above the
  macro only for the chip's own power mesh.

Clocks
------

The PLL output is the root of ``clk_core``. It passes a clock multiplexer
north of the PLL keep-out, which selects ``scan_clk`` in test. The forwarded
clocks ``clk_to_eq`` and ``clk_to_dm`` are taken from that root and reach
their pins 150 to 200 ps after the PLL output pin, so the neighbours budget
their trees against the same source. ``hclk`` is asynchronous to
``clk_core`` and has its own multiplexer for test.

Power
-----

VDD and VSS come from the chip's bump array on M9 at a pitch of 40 um or
less for each rail. AVDD and AVSS are a separate 0.7 V supply for the PLL,
from four dedicated bumps directly above it (two each). The VDD straps on M8
and M9 stop short of that area. The static drop budget is 2% in all, shared
as 0.5% inside a partition and 1.5% at the top.

Bring-up
--------

1. Hold ``rst_n`` low for at least 8 ns with ``ref_clk`` and ``hclk``
   running, ``scan_mode`` and ``scan_en`` low.
2. Release ``rst_n``. The PLL leaves reset 16 ``hclk`` cycles later and
   locks. The core domain leaves reset, applies the register file by itself
   and raises ``core_ready``.
3. Program offsets, lane enables, gains and the window, then write
   ``CONTROL.apply`` and wait for ``STATUS.apply_busy`` to fall. With the
   symbol inputs idle the apply is taken at once.
4. Start the equalizer's lanes together at a block start.
