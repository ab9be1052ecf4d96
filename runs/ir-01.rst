ir-01: static drop at the partition's east row ends
===================================================

The partition's static drop rose from 0.29% in run signoff-clean-06 (commit
``003771a``) to 0.48% in run signoff-clean-07 (commit ``1f68c2b``), against
its share of 0.5% of 0.7 V (the plan, section Supply and drop). Its power
fell from 18.76 to 18.68 mW over the same step, and the SPECIALNETS of the
two final DEFs are identical line for line, so the supply wiring did not
change. We mapped the solver's tables of both runs with
``scripts/ir_map.py``, found the cause in the core grid, and tried a fix in
a build of our own.

Cause
-----

The core's M5 strap pairs start 0.3 um inside the west core edge and repeat
every 5.4 um. The core is 64.584 um wide, which is 11.96 pitches, so the
last pair (VSS at x 60.780, VDD at x 60.972) stands 4.7 to 4.9 um short of
the east core edge at x 65.664. Past it, the M1 and M2 rails of every row
are fed from the west only. The solver's sheet resistances (1.268 and 0.832
ohm/sq on 18 nm rails) give about 28 ohm per um of M1 and M2 in parallel.
A cell at the end of such a rail draws its current through the whole
span, while between two pairs a cell is fed from both sides and sees at
most a quarter pitch (1.35 um) of rail. A cell at the east end of a row
therefore sees up to 3.6 times the resistance of the worst place between
pairs.

In signoff-clean-07 the clock tree put the leaf buffer
``clkbuf_leaf_36_clk`` (18.8 uW, the fourth largest cell besides the SRAMs)
at x 64.746, 3.97 um east of the VSS strap and 3.77 um east of the VDD
strap::

    drop/VDD  0.41286 % (at most 0.5), 2.89 mV at clkbuf_leaf_36_clk (64.746, 40.77)
    drop/VSS  0.48114 % (at most 0.5), 3.37 mV at clkbuf_leaf_36_clk (64.746, 41.04)

The VSS rail at y 41.04 carries 28.8 uA east of the strap (11.4 uA in M1,
17.4 uA in M2), 25.1 uA of it from the M2 to M5 via stack at
(60.780, 41.04) and the rest along the rail from the west. Along the rail the drop rises from 0.67 mV at the strap to
3.37 mV at the buffer, so 2.7 mV of the 3.37 mV lies in that span. The
spot is neither over nor beside an SRAM or its halo, no strap is cut there,
and its 5 um tile holds 37 uW of cells, 1.6 times the mean tile, so it is
not a cluster of high-power cells either.

The east ends were the weak place in signoff-clean-06 as well. There the
largest cell past the last pair was a 15.0 uW leaf buffer 1.3 um from the
strap, and the worst east-end node read 1.97 mV, within 0.1 mV of that
run's worst (2.06 mV at ``_47470_`` (16.146, 88.56), between two pairs
east of the delay buffer). The pin tables of ``1f68c2b`` moved the
placement and the clock tree, and one leaf buffer landed near a row end.
The same buffer at the very end of a VSS rail (4.88 um) would have read
about 4 mV (its 27 uA through the span, on top of the 0.67 mV at the
strap), over the limit of 3.5 mV.

.. list-table:: Feed spans of the M1 rails (``scripts/ir_map.py``)
   :header-rows: 1

   * - Run, net
     - longest east end, um
     - worst east end, mV
     - worst between pairs, mV
     - largest cell at an east end, uW
   * - signoff-clean-06, VDD
     - 4.69
     - 1.845
     - 1.908
     - 15.00
   * - signoff-clean-06, VSS
     - 4.88
     - 1.966
     - 2.060
     - 15.00
   * - signoff-clean-07, VDD
     - 4.69
     - 2.890
     - 2.070
     - 18.77
   * - signoff-clean-07, VSS
     - 4.88
     - 3.368
     - 2.134
     - 18.77
   * - trial with the fix, VDD
     - 0.30
     - 0.322
     - 2.009
     - 8.26
   * - trial with the fix, VSS
     - 0.49
     - 0.382
     - 1.816
     - 8.26

Fix
---

The core grid gets one more M5 pair 0.3 um inside the east core edge, as
the first pair stands at the west edge. Its place is computed in the PDN
script from the core's width, and the pair is added only where the east end
past the last regular pair is longer than a quarter pitch, so the rule
follows a new netlist or a new outline and not this placement. In this
outline the pair lands at x 65.172 (VSS) and 65.364 (VDD). The east ends
become spans of 0.30 and 0.49 um, and the 4.39 um between the last regular
pair and the new one is fed from both sides. A 19 uW buffer anywhere there
sees at most about 0.8 mV of rail drop, less than between two regular pairs.
The pair adds 487 M2 to M5 via stacks and 50 M5 to M6 vias. The nearest
south-edge pin (x 65.484, on M5) keeps its track, 0.048 um from the new
VDD strap.

Trial
-----

Both builds were made from ``git archive`` of ``4b6da36`` (the pin tables of
``1f68c2b``), each with its own build folder, by ``make finish THREADS=4``,
and judged by ``signoff run signoff/tracker.toml --only ir`` with an output
folder each. The unchanged build's final DEF and its VSS voltage table are
byte for byte those of signoff-clean-07. The trial differs from it by the
PDN script alone, and by the placement and clock tree that followed from
it. ``scripts/ir_map.py`` read each run's tables, its final
DEF and the SRAMs' LEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-06
     - signoff-clean-07 and unchanged build
     - trial with the fix
   * - ir_drop_pct
     - 0.294
     - 0.481
     - 0.287
   * - VDD worst, mV
     - 1.91 at ``clkbuf_sram_1``
     - 2.89 at ``clkbuf_leaf_36_clk``
     - 2.01 at ``_33729_`` (8.991, 118.53)
   * - VSS worst, mV
     - 2.06 at ``_47470_``
     - 3.37 at ``clkbuf_leaf_36_clk``
     - 1.82 at ``_33733_`` (9.585, 118.80)
   * - power in the solver, mW
     - 18.76
     - 18.68
     - 18.69
   * - cells after routing
     - 32,599
     - 32,715
     - 32,477
   * - setup WNS and hold WNS in the route summary, ns
     - 0.020 and 0.010
     - 0.019 and 0.010
     - 0.020 and 0.010
   * - router violations, wire length
     - 0, 147,506 um
     - 0, 148,324 um
     - 0, 147,993 um

With the fix the worst node moved to the first rows above the delay buffer
(rail y 118.53, between the pairs at x 6.97 and 12.37), where 45 cells,
most of them inverters of about 1 uW, draw 37.3 uW from one 5.4 um span of
rail. That place read 2.05 mV in signoff-clean-07 too. It lies between
pairs, so it is the grid's ordinary limit for that row's load.

``runs/ir-01-before.png`` (signoff-clean-07) and ``runs/ir-01-after.png``
(the trial) are VSS drop maps, generated by ``scripts/ir_map.py`` with
``--png`` from each run's VSS tables and final DEF. The scale runs from 0
(dark blue) to 3.5 mV (red), the grey lines are the VSS straps on M5, the
SRAMs are outlined in white and the worst node is marked in magenta. Before
the fix the strip east of the last strap is lighter over the whole height.

The layout checks of sign-off also ran on the trial build, ``signoff run
signoff/tracker.toml --only grid,routing,slack,drc -j 4``, and passed::

    PASS  grid         7 of 7 items passed, 109 s
    PASS  routing      6 of 6 items passed, 137 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  drc          3 of 3 items passed, 403 s
            note: the deck ran on 36 of the die's 98 windows; --seed draws others
    figures: wire_length_um=1.4799e+05 period_ns=1 setup_slack_ns=0.0261 hold_slack_ns=0.00945

Setup slack is +26.1 ps and hold slack +9.5 ps, against +23.7 and +9.6 ps
in signoff-clean-07. The floorplan check (``scripts/check_floorplan.tcl``) passed on
the trial's floorplan and placed DEFs.

A malformed voltage table stops the script with ``IR MAP FAIL`` and exit 1
(``tests/cases/ir_map_bad``, a row cut after its x location).

Not checked
-----------

- Of sign-off only ir, grid, routing, slack and drc ran on the trial.
  LVS, antenna, electrical, clocks, power goals and the function checks
  did not, and the DRC deck covered 36 of 98 windows, which may leave out
  the new straps' strip.
- The partition's LEF abstract and the top were not rebuilt. The abstract
  is written with occupied layers bloated, so an M5 pair inside the block
  should not change it.
- The rule for adding the pair ran at this outline only.
- Dynamic drop and current density were not judged.
