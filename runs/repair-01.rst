repair-01: five faults of function at the pins of cpr_top
========================================================

Driving the pins of ``cpr_top`` against the Interface and the plan showed
five faults in release 2.1 (commit ``63efa2f``), on every seed tried. We
repaired each at its cause, wrote a testbench test for each from the
documents, and checked that every test fails on release 2.1's RTL and
passes on the repaired RTL. The repairs are in commits ``5082b2f``,
``41adb51`` and ``45555e0`` (top) and ``97fc938`` and ``70fcc3f``
(partition). The tests are in commit ``a00df82``.

Faults, causes and repairs
--------------------------

- **A write cut by hresetn in its wait state took effect.** The commit of
  a register write had no ``hresetn`` term and acted at the end of the wait
  cycle, so a write to ``WINDOW`` cut by ``hresetn`` still wrote, and a
  clear written during an apply started its handshake. A checked write now
  acts at the end of its closing cycle, when it completes, and every commit
  needs ``hresetn`` high at that edge. A CONTROL write counts as in flight
  through its closing cycle, so a CONTROL write behind it still takes the
  wait state.
- **rst_n moved the AHB-Lite response between hclk edges.** The register
  file's reset came from a synchronizer that asserts at once from ``rst_n``,
  and it reached ``ahb_hreadyout`` and ``ahb_hresp`` without a register.
  The STATUS and FLAGS read data came from synchronizers that ``rst_n``
  cleared at once. The register file's reset is now a two-flop synchronizer
  of ``rst_n`` in both directions, and every ``hclk`` synchronizer that the
  bus reads takes it as its reset. The Interface (section AHB-Lite slave)
  gives which transfer ends with ERROR, counted in ``hclk`` edges.
- **The PLL left reset at once when scan_mode fell.** The ``scan_mode``
  synchronizer and the release count ran on the bus clock, which is
  ``scan_clk`` while ``scan_mode`` is high, and ``released`` was a scan
  flop. A reset synchronizer driven by ``rst_n`` and ``scan_mode`` now holds
  ``released`` in reset asynchronously. That flop has an asynchronous reset,
  so it is on no scan chain, and the release comes on the 18th ``hclk`` edge
  after ``scan_mode`` falls.
- **An estimate that missed its segment served the next one.** The load of
  ``pending_fresh`` had priority over its clear at the segment start, and
  only block ends more than 72 cycles apart made an estimate late. The clear
  now wins, and 72 cycles (a gap of 8) already make the estimate late.
- **An enable did not restart sym_out_valid.** The count of real estimates
  was cleared only by reset and by a gap. The partition now clears it, and
  drops a pending estimate, in the cycle after it loads ``cfg_enable`` = 1
  over 0.

Tests
-----

Sign-off allows at most 12 bench runs, and both levels had 12, so a run now
takes a list of tests, each from its own power-on. Every new test also runs
alone. The first lines each new test printed on release 2.1's RTL (sign-off's
bench, Verilator):

.. list-table::
   :header-rows: 1

   * - Run, test
     - Release 2.1
     - Repaired
   * - ``ahb,write_cut,reset_response``: ``write_cut``
     - ``read 0x048 = 00000005, expected 00000002``
     - pass
   * - same run: ``reset_response``
     - ``slave outputs changed at 9711.150 ns, between hclk edges``
     - pass
   * - ``resets,pll_scan``: ``pll_scan``
     - ``PLL released 0.1 ns after scan_mode without scan_clk, expected 32 ns or more``
     - pass, released 34.6 ns after the fall
   * - ``violation,late_estimate``: ``late_estimate``
     - ``lane 0 valid again from block 5 cycle 32 of the new run, expected block 6 cycle 32``
     - pass
   * - ``gaps,enable_restart``: ``enable_restart``
     - ``lane 3 valid throughout an enable``
     - pass

The reference model takes the two new rules of the partition (a gap of 8
makes an estimate late, and an enable restarts the count). One check of
the ``resets`` run expected a write whose only data-phase cycle ``rst_n``
cuts to end with ERROR, which needs the response to change between edges.
By the Interface's rule that write completes with OKAY and the reset then
clears the register, and the check now expects that. The ERROR case of a
write in its wait state when the reset arrives moved into
``reset_response``.

``make release-match`` compares with releases 2.0 and 1.1 carrying the same
five repairs as patches (``tests/release_match/repairs``). Without them it
fails where the repairs act (top: core cycle 14,799 on ``pll_lock``;
partition: cycle 1,781 on ``status_hold``), and with them it passes at both
levels against both references. Seed 1 never cuts a checked write with
``hresetn``, so the write repair shows there only with seed 3.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.1
     - Repaired
   * - top, cells
     - 27,420
     - 28,019
   * - partition, cells (registers)
     - 27,415 (2,800)
     - 27,667 (2,800)
   * - partition, counted cells at the floorplan
     - 3,882.2 um2
     - 3,894.8 um2

Most of the top's 599 cells come from the fusion engine, which synthesis
mapped differently after an unrelated edit. The write repair alone gave
27,376 cells.

Not reached
-----------

- In the swapped-polarization case of the enable test, lane 3 still gives
  about 3,450 wrong decisions marked valid after its window refills,
  because the fusion smooths its matrix with its neighbours', which no
  longer fit a swapped lane (plan, section Known limits). The test requires
  a match with the model there, and no wrong decision only in the plain
  case.
- ``reset_response`` assumes synchronizers without metastability, so E1
  is taken at one edge. The Interface allows the first or the second.
