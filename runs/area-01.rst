area-01: where the partition's cell area sits, releases 1.0 to 2.0
==================================================================

Release 2.0's logic starts at 55.4% in the partition's fixed outline
(core 64.58 x 131.22 um, SRAMs 515.0 um2). The floorplan counts 4,177.9 um2
of cells, with every plain flop counted as the scan flop that replaces it
after the floorplan. Starting at 52% needs about 3,890 um2, so about 290 um2
must go. This run breaks the cell area down by class, unit and register
group at release 1.0, at the folded sources of run fold-01 and at release
2.0, synthesized and placed, before any change is planned.

The breakdown is written by ``scripts/area_breakdown.py``. It reads a
synthesized or layout netlist, or a DEF, with the platform's LEF sizes and
the SS Liberty views, and stops with ``AREA FAIL`` on any line it cannot
read. The tables below were taken from its output and are not generated in
place.

Layouts read
------------

We identified each build from its synthesis stamp, whose RTL hashes were
compared with the exported commits, and from its stage summaries against the
rows of the run table.

============ ========= ===================================== ==================================
Version      Commit    Build                                 Identified by
============ ========= ===================================== ==================================
release 1.0  f53da2e   ``/var/cache/clean11/build/tracker``  RTL hashes of f53da2e only; route
                                                             summary 4,622.6 um2 without SRAMs,
                                                             as signoff-clean-01 to 05
fold-01      ec5d25e   ``/var/cache/area/fold01/tracker``    rebuilt, see below
release 2.0  1f68c2b   ``/var/cache/clean15/build/tracker``  RTL hashes of 1f68c2b; route
                                                             summary 4,458.9 um2 without SRAMs,
                                                             as signoff-clean-07
============ ========= ===================================== ==================================

The folder of run fold-01 holds its logs and the top's reports only, with no
netlist or DEF, so the partition of ec5d25e was rebuilt to placement in an
export of that commit. Its synthesis (29,706 cells, area 4,455.750) and
placement (31,272 cells, 4,833.2 um2 with SRAMs) repeat fold-01's logged
figures exactly. Note that ec5d25e still had its own larger outline (die
68.74 x 137.43 um), so its utilization is not comparable, while its cell area
is. The build of signoff-clean-06 (``/var/cache/clean13``, commit 003771a)
has a synthesized netlist byte for byte that of release 2.0, so it was not
broken down again. ``/var/cache/clean11/build/eco/tracker`` is release 1.1's
ECO layout (tracker_eco) and was not read here.

Classes
-------

- Flops are counted at their placed size. Before the floorplan swap, the
  scan increment (SDFHxN against DFFHQNxN of the same size and flavor) is
  listed apart, as the floorplan counts it.
- An output inverter is an inverter fed from a flop's output, directly or
  through buffers. Synthesis keeps register polarity, so almost every QN flop
  has one.
- A hold multiplexer is the first logic cell behind a flop's D (through
  buffers and single-load inverters) when it is an AND-OR or OR-AND cell that
  reads the same flop's own output, directly, through its inverter or through
  buffers. Where synthesis has merged the hold into the data path, a cell of
  that kind one level further back that feeds the first cell alone counts
  instead. XOR and adder cells that read the own output are counters and
  accumulators and stay logic.
- Arithmetic is full and half adders and majority cells.
- In placed DEFs, cells made by the layout steps are classed by their
  instance names (``hold``, ``rebuffer``, ``split``, ``wire``, ``max_cap``,
  ``load_slew``, ``input`` and ``output`` port buffers, ``clkbuf`` clock
  tree, ``remap`` logic rebuilt by the repair). Ties include the copies that
  placement makes for every SRAM tie pin.
- Taps, end caps and fill are excluded, as the floorplan check excludes them.

Units
-----

The flat netlist names registers only, so combinational cells were
attributed to units by their cones. A flop, clock gate or SRAM belongs to
the unit in its name, and its output inverters and hold cells go with it.
Every other cell goes to the units of the registers in its fan-out cone. If
that cone reaches several units, it goes to those of them that also lie in
its fan-in cone, shared equally, and a cell that feeds ports alone takes the
units of its fan-in cone. The per-unit figures therefore add up to the flat
total exactly. Only 0.4 um2 of release 2.0's synthesized cells is shared
between units, 13.0 um2 after placement (port and repair buffers on nets
between units). The units were not synthesized alone.

Totals against the logs
-----------------------

Every total below agreed with its log. The floorplan log prints 0.1 um2
and the SRAMs' LEF area is 514.98 um2.

============ =================== ====================== ======================= ===================
Version      Synthesis area      Floorplan ``cells``    Placed, stage summary   Routed, summary
             (results, counted)  (log, counted)         (log, counted)          (log, counted)
============ =================== ====================== ======================= ===================
release 1.0  4192.960, 4192.960  3896.1, 3896.07        4539.4, 4539.38
fold-01      4455.750, 4455.750  4170.0, 4170.01        4833.2, 4833.24
release 2.0  4463.667, 4463.667  4177.9, 4177.93        4841.2, 4841.21         4973.9, 4973.86
============ =================== ====================== ======================= ===================

The synthesis area holds the SRAMs at their Liberty area, and the stage
summaries hold them at their LEF area without taps.

Area by unit
------------

Synthesized cells are counted as the floorplan counts them (with the scan
increment), and placed cells as they stand in ``place.def``, without SRAMs,
taps and fill. Units are in um2.

========================= ======= ======= ======= ======= ======= =======
Unit                      1.0     fold-01 2.0     1.0     fold-01 2.0
                          synth   synth   synth   placed  placed  placed
========================= ======= ======= ======= ======= ======= =======
top of partition            34.6    34.5    34.7    43.3    45.0    44.9
u_correlator              1204.0  1344.6  1337.1  1244.3  1396.1  1387.5
u_delay                    196.9   196.5   196.5   206.9   205.7   207.1
u_interpolator             352.0   351.9   353.1   379.1   379.3   380.9
u_interpolator.u_inverse   545.2   534.6   533.6   554.0   544.4   542.4
u_refiner                  824.1   972.2   986.3   846.5   998.6  1011.9
u_corrector                739.3   735.7   736.5   750.4   749.1   751.6
total                     3896.1  4170.0  4177.9  4024.4  4318.3  4326.2
========================= ======= ======= ======= ======= ======= =======

Area by class
-------------

========================= ======= ======= ======= ======= ======= =======
Class                     1.0     fold-01 2.0     1.0     fold-01 2.0
                          synth   synth   synth   placed  placed  placed
========================= ======= ======= ======= ======= ======= =======
flops                       831.7   877.0   876.5  1046.7  1106.5  1105.6
scan increment              207.6   218.8   218.8     0.0     0.0     0.0
output inverters             99.4   101.4   103.9   108.2   117.1   115.4
hold and enable             185.2   196.4   196.7   185.2   196.4   196.7
arithmetic                  745.5   813.9   811.0   745.5   814.0   811.1
other logic                1826.3  1962.1  1967.7  1831.7  1968.2  1972.6
ties                          0.1     0.1     0.1     5.7     5.9     5.9
other buffers                 0.3     0.3     1.2     0.3     0.3     0.7
clock gates                   0.0     0.0     2.1     0.0     0.0     2.1
hold buffers                  0.0     0.0     0.0     0.2     0.1     0.1
repair buffers                0.0     0.0     0.0    62.3    71.2    77.4
port buffers                  0.0     0.0     0.0    38.6    38.6    38.6
total                      3896.1  4170.0  4177.9  4024.4  4318.3  4326.2
========================= ======= ======= ======= ======= ======= =======

Release 2.0 synthesized, by unit and class (um2; ``inverse`` is
u_interpolator.u_inverse)::

    class                       top   correlator        delay interpolator      inverse      refiner    corrector     total
    flops                      23.1        252.9        130.9        157.6         60.1        130.5        121.5     876.5
    scan swap                   5.8         63.2         32.7         39.2         15.0         32.6         30.3     218.8
    output inverters            3.5         36.9          9.6         23.0          9.6         12.4          8.9     103.9
    hold and enable             1.6        104.1          0.8         65.9         24.2          0.1          0.0     196.7
    arithmetic                  0.0        194.8          0.0         36.8        103.4        256.4        219.7     811.0
    other logic                 0.6        683.8         22.6         30.0        321.1        553.4        356.1    1967.7
    buffers                     0.3          0.0          0.0          0.0          0.0          0.9          0.0       1.2
    clock gates                 0.0          1.3          0.0          0.5          0.3          0.0          0.0       2.1
    counted cells              34.7       1337.1        196.5        353.1        533.6        986.3        736.5    4177.9

After routing, release 2.0 (``final.def``) holds 4,458.9 um2: hold buffers
88.6, repair buffers 87.6, remapped logic 22.0, port buffers 38.6 and the
clock tree 18.6 um2, where placement had 0.1, 77.4, 0, 38.6 and 0.

What grew
---------

From release 1.0 to release 2.0 the floorplan's count grew by 281.8 um2
(3,896.1 to 4,177.9). Of that, 273.9 um2 came with release 1.1's phase-step
function, folded into the sources at ec5d25e, and 7.9 um2 with the clock
gating after it. Almost all of it sits in two units:

- u_refiner gained 162.2 um2 and 84 flops: the pilot-aided correction
  (pilot_x 24, pilot_y 28, pilot_angle 16, pilot_correction 16,
  pilot_check 2 bits, slip_quadrant two bits fewer) with its arithmetic.
- u_correlator gained 133.1 um2 and 69 flops: the cross products
  (cross_real and cross_imag, 27 bits each), magnitude_bits widened from 12
  to 25, and the reference step flags.
- The other units moved by -11.6 to +1.1 um2 between synthesis runs.

By class, the growth is other logic +141.4, arithmetic +65.5, flops +44.8
with their scan increment +11.2, hold multiplexers +11.5, output inverters
+4.5, clock gates +2.1 (eight ICGx1) and buffers +0.9 um2. Repair buffers
do not enter the floorplan's count. After placement they add 62.3 um2 at
release 1.0 and 77.4 um2 at release 2.0, and the placed total grew by
301.8 um2.

Register groups of release 2.0
------------------------------

The group is the register's name without bit index and without the
synthesis suffix, whose kind is given. The clock is traced from each flop's
clock pin through buffers to a clock gate or to the clock port. The trace
gives the same gate for every group in the synthesized netlist and through
the tree in ``final.def``. Flops are counted as scan flops, and inverters and
hold multiplexers as defined above. The table comes from the synthesized
netlist, sorted by total area (um2).

Of the 1,586 enable bits ($_DFFE_ and $_SDFFE_), the rule finds a hold cell
for 1,582. 1,398 of them sit behind a clock gate and still carry 170.9 um2
of hold logic, and 188 on the free clock carry 24.0 um2. With the first cell
alone (depth 1, ``--depth 1``) the hold class is 189.8 um2 against 196.7 um2.
The registers of kind $_DFF_ and $_SDFF_ carry 1.8 um2 of hold cells, which
are hand-coded holds in state registers.

::

    group                                        bits  kind              clock                                  flops inverters    hold   total
    u_correlator.product                          192  $_DFFE_           u_correlator.u_gate_sequence           69.98      7.44   23.97  101.39
    u_interpolator.received_data                  128  $_DFFE_           u_interpolator.u_gate_receive          46.66      5.60   14.93   67.18
    u_correlator.est_out_data                     128  $_DFFE_           u_correlator.u_gate_window             46.66      5.60   12.83   65.09
    u_corrector.column_real                       168  $_DFF_            clk                                    61.24      2.27    0.00   63.51
    u_corrector.column_imag                       168  $_DFF_            clk                                    61.24      2.10    0.00   63.34
    u_interpolator.matrix_sum                     112  $_DFFE_           clk                                    41.57      6.02   14.64   62.23
    u_interpolator.u_inverse.product              112  $_DFFE_           u_interpolator.u_inverse.u_gate        40.82      4.07   13.81   58.70
    u_delay.pilot_line                            128  $_DFF_            clk                                    46.66      5.60    0.00   52.25
    u_delay.valid_line                            128  $_SDFF_           clk                                    46.66      0.00    0.00   46.66
    u_delay.start_line                            121  $_SDFF_           clk                                    44.10      0.00    0.00   44.10
    u_interpolator.matrix_step                     72  $_DFFE_           u_interpolator.u_gate_segment          26.24      2.10    9.70   38.04
    u_correlator.window_imag                       72  $_SDFFE_          u_correlator.u_gate_window             26.24      3.15    8.44   37.84
    u_correlator.window_real                       72  $_SDFFE_          u_correlator.u_gate_window             26.24      3.15    8.40   37.79
    u_corrector.corrected                          80  $_DFF_            clk                                    29.32      4.55    0.00   33.87
    u_interpolator.pending_matrix                  64  $_DFFE_           u_interpolator.u_gate_segment          23.33      2.80    7.48   33.61
    u_interpolator.current_matrix                  64  $_SDFFE_          u_interpolator.u_gate_segment          23.33      2.80    7.46   33.59
    u_delay.delayed_data                           64  $_DFF_            clk                                    23.56      3.66    0.00   27.22
    u_refiner.sym_out_data                         64  $_SDFF_           clk                                    23.34      2.89    0.00   26.23
    input_data                                     64  $_DFF_            clk                                    23.33      2.81    0.00   26.14
    u_correlator.correlation_real                  48  $_DFFE_           u_correlator.u_gate_pilots             17.50      1.62    6.25   25.37
    u_correlator.correlation_imag                  48  $_DFFE_           u_correlator.u_gate_pilots             17.50      1.49    6.21   25.19
    u_refiner.rotated_sum_real                     52  $_DFF_            clk                                    18.95      0.17    0.00   19.13
    u_refiner.rotated_sum_imag                     52  $_DFF_            clk                                    18.95      0.17    0.00   19.13
    u_interpolator.u_inverse.rounded_row_x         32  $_DFFE_           u_interpolator.u_inverse.u_gate        11.66      1.40    3.73   16.80
    u_refiner.term_register                        44  $_DFF_            clk                                    16.04      0.44    0.00   16.48
    u_correlator.cross_real                        27  $_DFFE_           u_correlator.u_gate_sequence            9.86      1.18    4.33   15.37
    u_correlator.cross_imag                        27  $_DFFE_           u_correlator.u_gate_sequence            9.84      1.20    4.32   15.35
    u_interpolator.u_inverse.determinant           29  $_DFFE_           u_interpolator.u_inverse.u_gate        10.57      1.18    3.56   15.31
    u_correlator.magnitude_bits                    25  $_DFFE_           u_correlator.u_gate_sequence            9.11      0.96    3.72   13.79
    u_correlator.determinant_imag                  25  $_DFFE_           u_correlator.u_gate_sequence            9.11      1.09    3.02   13.22
    u_correlator.determinant_real                  25  $_DFFE_           u_correlator.u_gate_sequence            9.11      1.09    2.97   13.18
    u_interpolator.phase_sum                       22  $_DFFE_           clk                                     8.02      0.96    2.74   11.72
    u_refiner.pilot_y                              28  $_DFF_            clk                                    10.22      0.93    0.00   11.15
    u_refiner.pilot_x                              24  $_DFF_            clk                                     8.78      0.63    0.00    9.40
    u_refiner.integral                             24  $_SDFF_           clk                                     8.75      0.31    0.12    9.17
    u_correlator.u_cordic.x                        16  $_DFFE_           u_correlator.u_gate_sequence            5.83      0.71    2.55    9.10
    u_refiner.phase_accumulator                    24  $_SDFF_           clk                                     8.75      0.31    0.00    9.05
    u_correlator.u_cordic.y                        16  $_DFFE_           u_correlator.u_gate_sequence            5.83      0.90    2.29    9.03
    u_refiner.proportional                         24  $_DFF_            clk                                     8.75      0.00    0.00    8.75
    u_correlator.block_angle                       16  $_DFFE_           u_correlator.u_gate_sequence            5.88      0.73    1.84    8.44
    u_correlator.u_cordic.z                        16  $_DFFE_           u_correlator.u_gate_sequence            5.83      0.70    1.90    8.43
    u_interpolator.current_phase                   16  $_SDFFE_          u_interpolator.u_gate_segment           5.83      0.70    1.87    8.40
    u_interpolator.pending_phase                   16  $_DFFE_           u_interpolator.u_gate_segment           5.83      0.70    1.87    8.40
    u_correlator.previous_angle                    16  $_SDFFE_          u_correlator.u_gate_window              5.83      0.70    1.87    8.40
    u_interpolator.phase_step                      16  $_DFFE_           u_interpolator.u_gate_segment           5.83      0.39    2.11    8.34
    u_refiner.rotation_cosine                      12  $_DFF_            clk                                     4.43      2.84    0.00    7.28
    u_refiner.rotation_sine                        12  $_DFF_            clk                                     4.37      2.55    0.00    6.93
    u_correlator.rotation_sine                     12  $_DFFE_           u_correlator.u_gate_sequence            4.37      0.31    1.69    6.37
    u_correlator.rotation_cosine                   12  $_DFFE_           u_correlator.u_gate_sequence            4.37      0.39    1.52    6.28
    u_refiner.pilot_angle                          16  $_DFF_            clk                                     5.83      0.22    0.00    6.05
    u_refiner.delayed_phase                        16  $_DFF_            clk                                     5.83      0.17    0.00    6.01
    u_refiner.pilot_correction                     16  $_SDFF_           clk                                     5.83      0.00    0.00    5.83
    u_interpolator.u_inverse.seed                  11  $_DFFE_           u_interpolator.u_inverse.u_gate         4.01      0.31    1.39    5.70
    u_interpolator.u_inverse.mantissa              10  $_DFFE_           u_interpolator.u_inverse.u_gate         3.65      0.39    0.98    5.02
    u_refiner.phase_error                          13  $_DFF_            clk                                     4.74      0.00    0.00    4.74
    u_correlator.est_out_block                      8  $_SDFFE_          u_correlator.u_gate_window              2.92      0.35    0.93    4.20
    u_correlator.u_framing.ended_block              8  $_SDFFE_          clk                                     2.92      0.35    0.93    4.20
    u_correlator.u_framing.block_number             8  $_SDFFE_          clk                                     2.92      0.35    0.93    4.20
    u_interpolator.received_block                   8  $_DFFE_           u_interpolator.u_gate_receive           2.92      0.35    0.93    4.20
    u_interpolator.u_inverse.scale                  5  $_DFFE_           u_interpolator.u_inverse.u_gate         1.82      1.27    0.61    3.70
    u_delay.write_address                           7  $_SDFF_           clk                                     2.55      0.31    0.79    3.65
    u_interpolator.end_spacing                      7  $_SDFFE_          clk                                     2.55      0.09    0.96    3.60
    u_refiner.number_pipe                           8  $_DFF_            clk                                     2.92      0.45    0.00    3.37
    u_correlator.u_framing.block_cycle              6  $_SDFFE_          clk                                     2.19      0.41    0.69    3.28
    u_interpolator.u_inverse.progress               6  $_SDFF_           clk                                     2.19      0.96    0.00    3.15
    u_correlator.window_fill                        6  $_SDFFE_          u_correlator.u_gate_window              2.19      0.26    0.67    3.12
    u_interpolator.segment_cycle                    6  $_SDFF_           clk                                     2.19      0.09    0.67    2.95
    u_correlator.u_cordic.pair                      3  $_SDFFE_          u_correlator.u_gate_sequence            1.09      1.08    0.35    2.52
    ki_shift                                        4  $_SDFFE_          clk                                     1.50      0.23    0.54    2.27
    u_correlator.u_framing.pilot_history            6  $_SDFF_           clk                                     2.19      0.00    0.00    2.19
    u_correlator.u_framing.valid_history            6  $_SDFF_           clk                                     2.19      0.00    0.00    2.19
    kp_shift                                        4  $_SDFFE_          clk                                     1.46      0.17    0.50    2.13
    u_correlator.run_window                         3  $_DFFE_           u_correlator.u_gate_sequence            1.11      0.60    0.35    2.06
    u_correlator.run_step                           4  $_SDFFE_          clk                                     1.46      0.17    0.32    1.95
    u_refiner.pilot_pipe                            4  $_DFF_            clk                                     1.47      0.20    0.00    1.68
    window_log2                                     3  $_SDFFE_          clk                                     1.09      0.13    0.38    1.60
    u_refiner.slip_quadrant                         4  $_SDFF_           clk                                     1.46      0.00    0.00    1.46
    u_refiner.enable_pipe                           3  $_SDFF_           clk                                     1.09      0.00    0.00    1.09
    u_refiner.loop_valid                            3  $_SDFF_           clk                                     1.09      0.00    0.00    1.09
    u_interpolator.estimate_count                   2  $_SDFFE_          clk                                     0.73      0.04    0.23    1.01
    u_refiner.pilot_check                           2  $_SDFF_           clk                                     0.73      0.00    0.00    0.73
    u_correlator.determinant_step                   1  $_SDFF_           clk                                     0.36      0.35    0.00    0.71
    u_interpolator.pending_fresh                    1  $_SDFFE_          clk                                     0.36      0.19    0.13    0.69
    u_correlator.clear_pending                      1  $_SDFF_           clk                                     0.36      0.04    0.20    0.61
    u_interpolator.estimate_late                    1  $_SDFFE_          clk                                     0.36      0.00    0.19    0.55
    lane_enable                                     1  $_SDFFE_          clk                                     0.36      0.04    0.15    0.55
    u_correlator.u_framing.earlier_any_valid        1  $_SDFFE_          clk                                     0.36      0.00    0.19    0.55
    u_correlator.run_good                           1  $_SDFFE_          clk                                     0.36      0.04    0.12    0.52
    u_correlator.u_framing.block_open               1  $_SDFFE_          clk                                     0.36      0.04    0.12    0.52
    u_interpolator.u_inverse.determinant_usable     1  $_DFFE_           u_interpolator.u_inverse.u_gate         0.36      0.04    0.12    0.52
    u_correlator.u_framing.earlier_pilots_right     1  $_SDFFE_          clk                                     0.36      0.04    0.12    0.52
    u_correlator.reference_y_step                   1  $_SDFF_           clk                                     0.36      0.12    0.00    0.48
    u_correlator.u_framing.earlier_all_valid        1  $_SDFFE_          clk                                     0.36      0.00    0.09    0.45
    u_correlator.row_y_step                         1  $_SDFF_           clk                                     0.36      0.07    0.00    0.44
    u_refiner.sym_out_valid                         1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_interpolator.segment_open                     1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_interpolator.received_valid                   1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    input_pilot                                     1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_correlator.u_cordic.running                   1  $_SDFFE_          u_correlator.u_gate_sequence            0.36      0.04    0.00    0.41
    u_correlator.reference_x_step                   1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_correlator.u_framing.block_ended              1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_refiner.status_slip                           1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_interpolator.status_hold                      1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_correlator.u_framing.status_framing           1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_correlator.est_out_valid                      1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    status_valid                                    1  $_SDFF_           clk                                     0.36      0.04    0.00    0.41
    u_correlator.row_x_step                         1  $_SDFF_           clk                                     0.36      0.00    0.00    0.36
    input_valid                                     1  $_SDFF_           clk                                     0.36      0.00    0.00    0.36
    u_correlator.u_framing.end_clear                1  $_SDFF_           clk                                     0.36      0.00    0.00    0.36

Commands
--------

Exports were made with ``git archive COMMIT | tar -x`` into
``/var/cache/area/src``. The partition of ec5d25e was rebuilt there with::

    make place BUILD=/var/cache/area/fold01/tracker THREADS=4 PYTHON_EXE=/opt/eda/bin/python3

Each breakdown ran as follows, for the three builds, with its own logs::

    $PYTHON_EXE scripts/area_breakdown.py BUILD/synth/tracker.v --groups 0 \
      --floorplan-log BUILD/logs/floorplan.log --results BUILD/synth/results.rpt
    $PYTHON_EXE scripts/area_breakdown.py BUILD/floorplan.def --floorplan-log BUILD/logs/floorplan.log
    $PYTHON_EXE scripts/area_breakdown.py BUILD/place.def --summary BUILD/reports/place_summary.rpt --groups 0
    $PYTHON_EXE scripts/area_breakdown.py BUILD/final.def --summary BUILD/reports/route_summary.rpt

Every run ended with ``AREA PASS``. The bad case in
``tests/cases/area_bad`` holds an assignment with an operator and fails as it
must::

    AREA FAIL: tests/cases/area_bad/tracker.v: unreadable text near '&'

Release 1.0's netlist read against release 2.0's floorplan log also fails,
on the totals (3,896.07 against 4,177.9 um2).

Not checked
-----------

- The units were not synthesized alone, so the cone attribution was not
  compared with unit synthesis.
- The hold rule is a netlist pattern. It shows where hold logic stands, not
  that it can be removed without changing the function. The equivalence
  checker was not run.
- fold-01 was rebuilt to placement only, and only release 2.0's routed DEF
  was read. The ECO layout tracker_eco and the top were not read.
- No row was added to the run table, whose columns are those of a layout
  run's timing and size.
