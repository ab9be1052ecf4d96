Release 2.2
===========

Release 2.2 is release 2.1 with five faults of function repaired, each
found at the pins of ``cpr_top`` and each with a testbench test that fails
on release 2.1's RTL (run repair-01). The partition is now constrained and
signed off with the PLL's 10 ps period jitter in its setup uncertainty, as
the top was. Outlines, pins, floorplans and latencies are release 2.1's.

One ``make signoff`` from a clean checkout of commit ``d432be3`` (run
signoff-clean-09) gave SIGNOFF PASS at both levels, with nothing recorded or
changed between its start and its verdicts. Every own check and bad case
passed, but the new channel check, which reports the channel above the PLL
halo at 17.77 um against the 12 um limit and stands open.

What changed
------------

- A register write that ``hresetn`` cuts before it completes changes
  nothing. A write with a wait state acts when it completes.
- The register file and the bus-side synchronizers take ``rst_n`` through a
  two-flop synchronizer, so the AHB-Lite outputs change only at ``hclk``
  edges (Interface, section AHB-Lite slave, gives which transfer ends with
  ERROR).
- The PLL is held in reset at once while ``scan_mode`` is high, and its
  release flop has an asynchronous reset, so no scan shift can release it.
  It leaves reset on the 17th or 18th ``hclk`` edge after ``scan_mode``
  falls, the 17th when it falls while ``hclk`` is high, because the clock
  root then switches to ``hclk`` with a rising edge (run pll-release-01).
- An estimate loaded in its segment's first cycle, or after a gap of 8
  cycles or more, is dropped, and an enable restarts a lane's count of
  estimates, so ``sym_out_valid`` is low until two estimates after it.
- The partition's functional constraints carry 40 ps of setup uncertainty
  on ``clk_core`` instead of 30.
- ``make release-match`` compares with releases 2.0 and 1.1 carrying the
  same repairs as patches.
- A new own check, ``make top-check-channels``, measures the plain channels
  of the top.

Both levels were laid out anew from the sources. The partition's LEF
abstract is byte for byte the one built from release 2.1's sources, and
``make handoff`` collected 28 files from the build of signoff-clean-09.
The testbench change of ``16c8b1a``, which followed that run, was signed
off on the same build at both levels.

Before and after
----------------

Release 2.1's figures are from run signoff-clean-08 (commit ``6365f2c``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Partition setup, hold (ns)
     - +0.030, +0.012 (30 ps uncertainty)
     - +0.025, +0.014 (40 ps)
   * - Top setup, hold (ns)
     - +0.048, +0.009
     - +0.064, +0.009
   * - Flat setup func SS, hold shift FF, hold func FF (ns)
     - +0.020, +0.010, +0.012
     - +0.025, +0.007, +0.009
   * - Synthesized cells, partition and top
     - 27,413, 27,988
     - 27,613, 27,931
   * - Partition cells at the floorplan
     - 3,882.2 um2 (51.9%)
     - 3,893.0 um2 (52.0%)
   * - Routed cell area, partition and top
     - 4,142.9, 5,600.3 um2
     - 4,159.6, 5,566.2 um2
   * - Power, partition and subsystem
     - 18.02, 159.69 mW
     - 17.99, 159.39 mW
   * - Clock insertion, skew
     - 390.3 to 492.2 ps, 44.4 ps
     - 400.0 to 505.0 ps, 46.3 ps
   * - SLVT share of the top
     - 9.39%
     - 8.30%
   * - Static drop, partition and top
     - 0.30%, 1.01%
     - 0.33%, 1.01%

Open items
----------

- The channel between the PLL halo and the partitions is 17.77 um against
  the 12 um limit. The exchange between the fusion halves is not split into
  beats.
- Latest insertion, skew and flat hold at FF are worse than release 2.1's,
  within their limits, and were not traced.
- The open items of release 2.1 stand (README, Status).
