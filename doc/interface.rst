Interface
=========

Garlicmustard-CPR is seen from outside as one subsystem, ``cpr_top``, with
eight symbol lanes towards the equalizer and the demapper, an AHB-Lite slave
towards the fabric, and the clock and reset pins of its PLL. This document
gives what is seen at those pins and in the registers. The partition
``tracker`` is described at its own pins at the end, because it is delivered
as a hardened block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``ref_clk``
     - in
     - 156.25 MHz PLL reference
   * - ``rst_n``
     - in
     - Subsystem reset, active low, asynchronous assert. Resets the PLL, the
       core domain and the register file. Minimum low time 8 ns.
   * - ``hclk``
     - in
     - 500 MHz fabric clock, asynchronous to the core clock
   * - ``hresetn``
     - in
     - AHB-Lite interface reset, active low, sampled on ``hclk``. Minimum low
       time 2 ``hclk`` cycles.
   * - ``pll_lock``
     - out
     - PLL lock, asynchronous, straight from the PLL
   * - ``clk_to_eq``, ``clk_to_dm``
     - out
     - Core clock forwarded to the equalizer and the demapper
   * - ``core_ready``
     - out
     - High while the core domain is out of reset and the automatic apply
       after that reset has completed. ``rst_n`` forces it low at once,
       without a core clock edge, because the core clock stops while
       ``rst_n`` is low. Otherwise it is registered on the core clock, so
       it keeps its last value while ``PLL_CONTROL.hold`` stops that clock.

The core clock ``clk_core`` is the PLL output. It runs at 1.0 GHz once the
PLL has locked.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n`` low
     - Everything: register file, holding registers, apply and clear
       handshakes, PLL control and PLL, core domain, lock-loss flag
     - nothing
   * - ``hresetn`` low
     - AHB-Lite address and data phase state. A transfer still in its data
       phase at an edge that samples ``hresetn`` low is dropped and changes
       nothing, also a write in its wait state or the cycle after it. The
       slave returns to idle with ``ahb_hreadyout`` high.
     - Register file, holding registers, handshakes, PLL control, core
       domain. An apply in progress completes.
   * - PLL loss of lock
     - Core domain (partitions, fusion, block timer, shadows, sticky flags
       of the core). Sets the lock-loss flag.
     - ``hclk`` domain. An automatic apply follows the core reset.

The core domain is reset while ``rst_n`` is low or the PLL is not locked.
The condition is synchronized to ``clk_core`` and reaches the partitions
through three pipeline registers as a synchronous reset. Because ``clk_core``
stops while the PLL is held in reset, the core domain leaves reset only after
the PLL has locked.

The PLL is released from reset by a count of 16 ``hclk`` cycles. The count
starts again while ``rst_n`` is low or the register file is in reset, while
``PLL_CONTROL.hold`` is set, at every ``PLL_SETTING`` write and while
``scan_mode`` is high. ``rst_n`` and ``scan_mode`` put the PLL into reset at
once, without an ``hclk`` edge, and their release passes a two-flop
synchronizer. The PLL therefore leaves reset on the 18th ``hclk`` edge,
counting from the first edge that samples ``rst_n`` high, on the 17th or
18th edge after ``scan_mode`` falls (the 17th when it falls while ``hclk``
is high, because the clock root then switches to ``hclk`` with a rising
edge), or on the 16th edge after the write that clears ``hold``, whichever
is later. Its settings are stable for at least 32 ns before the release,
and no state left by a scan shift can release it earlier.

The register file and the ``hclk`` side of the handshakes take ``rst_n``
through a two-flop synchronizer in both directions, so the bus outputs
change only at ``hclk`` edges. The core domain and the PLL take it
asynchronously. The minimum lengths cover every clock, pipeline and
handshake that a reset must clear. An 8 ns pulse of ``rst_n`` spans four
``hclk`` edges and asserts the whole subsystem while ``hclk`` runs.
``hresetn`` is sampled, so it needs two ``hclk`` edges.

Symbol lanes
------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Description
   * - ``sym_in_valid``
     - in
     - 8
     - One bit a lane
   * - ``sym_in_pilot``
     - in
     - 8
     - Lane 0 symbol of this cycle is a pilot
   * - ``sym_in_data``
     - in
     - 512
     - Lane ``p`` on bits ``64p+63`` to ``64p``
   * - ``sym_out_valid``
     - out
     - 8
     - One bit a lane
   * - ``sym_out_data``
     - out
     - 512
     - Lane ``p`` on bits ``64p+63`` to ``64p``

Every lane carries two dual-polarization symbols a cycle. Within a lane's 64
bits, symbol 0 (the earlier one) is on bits 31 to 0 and symbol 1 on bits 63
to 32. A symbol holds four signed 8-bit values, from the least significant
byte: X in-phase, X quadrature, Y in-phase, Y quadrature.

The input is sampled on every rising edge of ``clk_core``. The output of a
symbol pair appears exactly 132 cycles after the edge that sampled it, with
no backpressure. ``sym_out_valid`` is low where ``sym_in_valid`` was low, and
also until the lane has received two fused estimates after a reset, a gap or
an enable (see the plan, section Interpolation). While ``core_ready`` is low
after ``rst_n``, ``sym_out_valid`` and ``sym_out_data`` are undefined, so the
demapper takes symbols only while ``core_ready`` is high.

Framing rules
~~~~~~~~~~~~~

A pilot block is 64 cycles. The equalizer must keep these rules:

- Valid runs start at a block start (block cycle 0), in the same cycle on
  every enabled lane, and last whole blocks.
- The pilot flag is high in block cycles 8, 24, 40 and 56 and nowhere else.
- Valid stays low while ``core_ready`` is low, and the first run after
  ``core_ready`` rises starts at block cycle 0 of a new grid.

The block timer restarts its grid at the first cycle in which some enabled
lane is valid after a cycle in which no enabled lane was valid. A lane that
breaks a rule inside a block (a valid gap, a run that starts mid-block, a
pilot flag in another cycle) gets its framing flag set, its block is
discarded, its window is cleared, and it rejoins at the next block start.

Pilot symbols
~~~~~~~~~~~~~

Pilot ``j`` (j = 0 to 3, in block cycles 8, 24, 40, 56) is carried by the
lane 0 symbol. Its X value is ``p(j)`` and its Y value is ``(-1)^j p(j)``:

.. list-table::
   :header-rows: 1

   * - j
     - p(j), in-phase
     - p(j), quadrature
   * - 0
     - +32
     - +32
   * - 1
     - -32
     - +32
   * - 2
     - -32
     - -32
   * - 3
     - +32
     - -32

16QAM data use the levels -48, -16, +16 and +48 on each axis.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

The slave answers without wait states, with two exceptions: a write to
``WINDOW``, and a write to ``CONTROL`` while a handshake is busy, take one
wait state, because their response depends on the write data, which arrives
late in the data phase. It takes a transfer when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. Bursts are taken as their
single transfers, and ``ahb_hprot`` is ignored. An ERROR response is the
usual two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
high. A transfer gets ERROR when:

- ``ahb_hsize`` is not a word (2), or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the register map;
- a write goes to a read-only register, or writes a value that the register
  refuses (see below);
- the register file is in reset (see below);
- the register is in the core domain (``FLAGS_*``) and the core domain is in
  reset.

A write that gets ERROR changes nothing. Reads have no side effects.

The register file enters and leaves reset at ``hclk`` edges. Let E1 be the
first edge that samples ``rst_n`` low, which is the first or the second
edge after it falls, and R1 the first edge that samples it high again.

- A transfer that completes at E2 or earlier ends as usual, and a write then
  takes effect before the reset clears it.
- A transfer still in its data phase after E2 ends with ERROR, and its first
  ERROR cycle is the one that starts at E2. This covers a write in its wait
  state.
- A transfer whose address phase ends at E3 or later, up to R2, gets ERROR.
  The first transfer taken again is one whose address phase ends at R3.

Register map
~~~~~~~~~~~~

All registers are 32 bits. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4350_5231
     - identification
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] apply: copy the register file into the holding registers and
       start an apply. [1] clear: clear the core's sticky flags.
   * - 0x008
     - ``STATUS``
     - RO / W1C
     - 0
     - [0] apply busy. [1] clear busy. [2] PLL locked. [3] core in reset.
       [4] core ready. [8] lock lost (sticky, write 1 to clear), set when
       ``pll_lock`` falls while the PLL is released from reset. A fall
       caused by ``PLL_CONTROL.hold``, ``scan_mode`` or ``rst_n`` does not
       set it.
   * - 0x00C
     - ``PLL_SETTING``
     - RW
     - 0x0_0A41
     - [19:0] PLL setting bits
   * - 0x010
     - ``PLL_CONTROL``
     - RW
     - 0
     - [0] hold: keep the PLL in reset
   * - 0x020 + 4i
     - ``OFFSET[i]``, i = 0 to 7
     - RW
     - 0
     - [15:0] calibrated phase offset of subcarrier i, unit 2π/65536
   * - 0x040
     - ``LANE_ENABLE``
     - RW
     - 0xFF
     - [7:0] one bit a subcarrier
   * - 0x044
     - ``LOOP_GAIN``
     - RW
     - 0x0000_00A4
     - [3:0] proportional shift ``kp``. [7:4] integral shift ``ki``
   * - 0x048
     - ``WINDOW``
     - RW
     - 4
     - [2:0] log2 of the window length W. Values 6 and 7 are refused.
   * - 0x050
     - ``FLAGS_FRAMING``
     - RO (core)
     - 0
     - [7:0] framing error seen, one bit a lane
   * - 0x054
     - ``FLAGS_ESTIMATE``
     - RO (core)
     - 0
     - [7:0] fusion missed an estimate from a lane that had been
       delivering. [15:8] the lane's interpolator held its last estimate.
   * - 0x058
     - ``FLAGS_SLIP``
     - RO (core)
     - 0
     - [7:0] the refiner removed a multiple of 90 degrees at a pilot

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

``OFFSET``, ``LANE_ENABLE``, ``LOOP_GAIN`` and ``WINDOW`` form the register
file. Writing them changes nothing in the core. Writing 1 to
``CONTROL.apply`` copies all of them at once into holding registers on
``hclk`` and raises a request to the core domain. The core takes the
request at the next block start, or at once while the block timer is
stopped, loads its shadows from the holding registers in one cycle, and
acknowledges. The partitions load their settings with that block start's
strobe, which reaches them three core cycles later.
``STATUS.apply_busy`` is high from the write until the acknowledge has
returned and been removed.

Requests that meet:

- A write of 1 to ``CONTROL.apply`` while ``STATUS.apply_busy`` is high gets
  ERROR and changes nothing, so the holding registers never change during an
  apply.
- Register file writes during an apply are allowed. They reach the core only
  with the next apply.
- After every core-domain reset the core requests an automatic apply, which
  reloads the shadows from the holding registers. If a software apply is
  busy at that time, it serves both. ``core_ready`` rises when the automatic
  apply has loaded the shadows. The automatic apply shows in
  ``STATUS.apply_busy`` as a software apply does, and a write of 1 to
  ``CONTROL.apply`` while it runs gets ERROR. ``apply_busy`` falls a few
  ``hclk`` cycles after ``core_ready`` rises, so software waits for it to
  read 0 before its first apply.
- ``CONTROL.clear`` runs its own handshake. A write of 1 while
  ``STATUS.clear_busy`` is high gets ERROR. A write with both bits set
  starts both, or gets ERROR if either is busy.
- ``FLAGS_*`` are sticky levels in the core domain seen through two-flop
  synchronizers. A flag that is set in the cycle in which a clear is taken
  stays set.

PLL control
~~~~~~~~~~~

The PLL runs with ``PLL_SETTING`` as its 20 setting bits. A write to
``PLL_SETTING`` while ``PLL_CONTROL.hold`` is 0 gets ERROR, so the settings
change only while the PLL is held in reset. After ``hold`` is cleared, the
release waits 16 ``hclk`` cycles from the last settings write. While
``scan_mode`` is high the PLL is held in reset, and the count starts again
when it falls.

Scan
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Description
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz shift clock, selected at both clock roots in test
   * - ``scan_mode``
     - in
     - 1
     - Test mode; selects ``scan_clk`` at the roots, holds the PLL in reset
   * - ``scan_en``
     - in
     - 1
     - Shift enable; also opens every clock gate of both levels
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - Chains 4p to 4p+3 run through partition p, chains 32 to 35 through
       the top

In functional use ``scan_mode`` and ``scan_en`` are held low.

Partition ``tracker``
---------------------

The partition is placed eight times. Its clock pin takes ``clk_core`` in
function and ``scan_clk`` in shift, and its ``rst_n`` is synchronous.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south centre
     - clock
   * - ``rst_n``
     - in
     - 1
     - south centre
     - synchronous reset, active low
   * - ``sym_in_valid``, ``sym_in_pilot``
     - in
     - 1
     - north
     - as at the top, one lane
   * - ``sym_in_data``
     - in
     - 64
     - north
     - as at the top, one lane
   * - ``sym_out_valid``
     - out
     - 1
     - north
     -
   * - ``sym_out_data``
     - out
     - 64
     - north
     -
   * - ``blk_strobe``
     - in
     - 1
     - south
     - block start, see below
   * - ``blk_index``
     - in
     - 8
     - south
     - index of the block that the strobe starts
   * - ``est_out_valid``
     - out
     - 1
     - south, west 29 um
     - partition estimate ready
   * - ``est_out_block``
     - out
     - 8
     - south, west 29 um
     - its block index
   * - ``est_out_data``
     - out
     - 128
     - south, west 29 um
     - its angle and window matrix
   * - ``est_in_valid``
     - in
     - 1
     - south, west 29 um
     - fused estimate
   * - ``est_in_block``
     - in
     - 8
     - south, west 29 um
     - its block index
   * - ``est_in_data``
     - in
     - 128
     - south, west 29 um
     - its phase and matrix
   * - ``cfg_enable``
     - in
     - 1
     - south
     - lane enabled
   * - ``cfg_window``
     - in
     - 3
     - south
     - log2 of W
   * - ``cfg_kp_shift``, ``cfg_ki_shift``
     - in
     - 4
     - south
     - loop gains
   * - ``cfg_apply``
     - in
     - 1
     - south
     - load ``cfg_*`` in this cycle
   * - ``status_valid``
     - out
     - 1
     - south
     - registered ``sym_in_valid``, for the block timer
   * - ``status_framing``, ``status_hold``, ``status_slip``
     - out
     - 1
     - south
     - one-cycle events for the sticky flags
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     -

``blk_strobe`` is high for one cycle, six cycles after the first symbol of a
block was in the partition's input register. The partition therefore takes
the symbol in its input register in the strobe cycle as block cycle 6 of
block ``blk_index``. ``cfg_*`` are stable in every cycle in which
``cfg_apply`` is high. The formats of ``est_out_data`` and ``est_in_data``
and the cycle in which each estimate is due are given in the plan, section
Estimate buses. ``est_out_block`` and ``est_out_data`` load on the edge
that raises ``est_out_valid`` and hold otherwise (``est_out_block`` also
clears in reset), and the partition reads ``est_in_block`` and
``est_in_data`` only with ``est_in_valid``. From release
2.0 the fusion engine drives ``est_in_block`` and ``est_in_data`` only in that
cycle and holds them otherwise.
