cpr_top-07: the channel above the PLL and the extraction gap
============================================================

This run rebuilds the top around the 8-bit partition (tracker-05) and
removes the second ECO round of cpr_top-06, which read the parasitics of a
sign-off run. It is on the scripts of ``dc986eb``.

Why sign-off saw more slew
--------------------------

On the final layout of cpr_top-06 we compared five of the 145 um channel
wires between partitions 3 and 4, and one M7 wire without neighbours, in
the router's SPEF and in sign-off's, each read into one timing session on
the same database (SS, func):

.. list-table::
   :header-rows: 1

   * - Net
     - C router / sign-off (fF)
     - R router / sign-off (ohm)
     - Resistors
     - Slew at the far end (ps)
   * - net7695
     - 25.68 / 24.73
     - 4,917 / 4,928
     - 103 / 15
     - 180.8 / 263.1
   * - net12322
     - 27.46 / 26.45
     - 5,178 / 5,191
     - 112 / 22
     - 166.6 / 243.9
   * - net12327
     - 25.44 / 24.60
     - 4,771 / 4,779
     - 99 / 14
     - 159.1 / 242.1
   * - net12292
     - 23.52 / 22.90
     - 4,752 / 4,764
     - 99 / 14
     - 161.4 / 231.1
   * - net12364
     - 24.71 / 23.87
     - 4,637 / 4,644
     - 95 / 9
     - 142.0 / 228.4
   * - net7274 (M7, no neighbours)
     - 18.07 / 17.86
     - 2,208 / 2,217
     - 49 / 12
     - 82.9 / 81.1

Total R and C agree within 1 to 4%, and every net is annotated in full in
both. The difference is the model. The router's extraction cuts the climb
into pieces of at most 50 ohm with ground and coupling capacitance spread
along them. The extractor that sign-off runs keeps a straight wire as one
resistor, splits its ground capacitance over the two ends and puts its
coupling capacitance on the far node (18.63 of 19.47 fF for net7695). The
far end therefore sees 43 to 61% more slew on a coupled wire, and the same
on a wire without neighbours. Via resistance (7 ps on net7695), wide wires,
units, corner and the database read were ruled out. None of the router's
extraction options reproduced sign-off's figure. The flow now runs that
extractor itself on the DEF (``scripts/extract_spef.tcl``) for the ECO,
flat timing, both levels' timing views and the hand-off SPEF. On the
layout of cpr_top-06 its output was identical to sign-off's SPEF but for
the date line.

Why the nets climbed
--------------------

The climbing nets were the exchange between the fusion halves, register to
register inside the spine. That exchange can cross the centre line only in
the channel above the PLL halo, because the keep-out blocks M1 to M7 below
it, and at 12 um the channel also carries the clock trunk. Global routing
ended with 2,510 tracks of overflow there, and 28 nets went round:
up the channel between partitions 3 and 4, along the port strip and down.
No rows stand in that channel, so repair could only put a strong driver at
its foot. The spine is now 6 um taller, which makes that channel 18 um.

.. list-table::
   :header-rows: 1

   * - Channel above the halo
     - 12 um
     - 18 um
   * - Global route overflow, first pass
     - 45,329 tracks
     - 19,318 tracks
   * - Global route overflow, last pass
     - 2,510 tracks
     - 1 track
   * - Nets with more than 50 um in the channel between partitions 3 and 4
     - 29, the neighbour clock root among them
     - 2, the neighbour clock root and ``core_ready``
   * - Slew or capacitance misses in sign-off's extraction after the ECO
     - not run
     - none
   * - Die
     - 623.97 x 200.61 um
     - 623.97 x 206.55 um (128,881 um2)

The two nets that still climb end at ports that stand there. ``core_ready``
is driven up the channel by a BUFx12f at its foot and met its output budget
with 248 ps to spare. The neighbour clock root is a hand-built clock net.

Neighbour clocks and partition views
------------------------------------

Two faults turned up on the way:

- The clock targets check failed ``clk_to_eq`` and ``clk_to_dm`` at 144.0
  to 166.0 ps against their 150 to 200 ps window. The tree stops padding
  once the placement estimate is within 12 ps of its aim, and routing put
  the outputs 5 to 8 ps below that estimate. The aim is now 182 ps, so
  padding goes on to 170 ps. The outputs then came out at 169.9 to
  194.9 ps.
- The partition's Liberty views had no wire delay, because the extraction
  in their script was never read by the timer, and they counted the SDC's
  driving cell, because ``set_drive 0`` does not override it. Against flat
  timing, their outputs were 68 ps early and their input setup 44 ps long.
  The views now read the partition's SPEF and are written from the
  constraints without ``set_driving_cell``. ``make model-check`` then put
  every compared arc within 1.5 ps of flat timing.

Results
-------

::

    route: wns 0.066 ns, hold 0.012 ns, shift hold 0.011 ns, cells 35617, 4893 um2, router violations 0
    eco:   0 nets get wide wires, 0 nets routed again
           wns 0.075 ns, hold fast 0.011 ns, hold shift_fast 0.011 ns

    flat func slow: setup WNS 0.016 ns, TNS 0.000 ns, hold WNS 0.029 ns: pass
    flat func fast: setup WNS 0.369 ns, TNS 0.000 ns, hold WNS 0.009 ns: pass
    flat shift slow: setup WNS 0.282 ns, TNS 0.000 ns, hold WNS 0.029 ns: pass
    flat shift fast: setup WNS 0.609 ns, TNS 0.000 ns, hold WNS 0.009 ns: pass
    insertion delay: max 438.7 ps, min 352.5 ps early, skew 33.4 ps
    clk_to_eq: 169.9 to 194.9 ps, window 150 to 200 ps: pass
    KEEPOUT PASS: 24 pin nets with 24 M5 wires in the window, no cells, no other shapes on M1-M7 or V1-V6

The ECO stage found nothing to repair, so the final layout is the routed
one with fill. The neighbour outputs sit 5 ps inside the top of their
window.
