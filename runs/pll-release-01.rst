pll-release-01: the PLL's release edge after scan_mode falls
===========================================================

Release 2.2 gave the PLL's release after ``scan_mode`` as the 18th ``hclk``
edge in every case. Driving the pins of ``cpr_top`` shows that it is one
edge earlier when ``scan_mode`` falls while ``hclk`` is high. The bus clock
root multiplexer selects ``scan_clk`` while ``scan_mode`` is high. When it
switches back to ``hclk`` during the high phase, the bus clock rises at the
moment ``scan_mode`` falls, and the release synchronizer takes that rise as
its first edge. The design meets the requirements in both cases, since the
settings are stable for more than 32 ns and the PLL's 20 ns rule holds, so
only the documents changed. The Interface (section Clocks and resets), the
Integration notes (section Changes in release 2.2) and Release 2.2 (section
What changed) now give the 17th or the 18th edge, and the README's scan row
says that its figure of 18 comes with ``hclk`` low.

Probe
-----

A scratch bench on the RTL of commit ``14c4234`` drove the pins of
``cpr_top`` in the simulator, with the PLL model and the kit's cell models
for the clock multiplexers. With the PLL locked, ``scan_en`` low and
``scan_clk`` stopped, ``scan_mode`` was raised for 200 ns eight times and
dropped at a different offset after a rising ``hclk`` edge each time
(``hclk`` period 2 ns). The bench is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Fall after hclk rise
     - hclk at the fall
     - PLL reset_n rises after
     - Released after rising hclk edge
     - Core clock starts after
   * - 0.2 to 0.8 ns
     - high
     - 33.8 to 33.2 ns
     - 17
     - 34.3 to 33.7 ns
   * - 1.2 to 1.8 ns
     - low
     - 34.8 to 34.2 ns
     - 18
     - 35.3 to 34.7 ns

Not checked
-----------

- The testbench's ``pll_scan`` test and ``make top-scan-shift`` drop
  ``scan_mode`` only while ``hclk`` is low. The fall in the high phase was
  driven by this probe alone.
- Both constraint modes hold ``scan_mode`` constant, so the order in which
  the synchronizer's reset removal and the multiplexer's rising edge reach
  the synchronizer's flops in the laid-out netlist is not timed. A fall
  close to a rising edge of the bus clock can give either count there.
- The run record repair-01 gives the 18th edge for the repaired design. That
  figure holds for its tests, which drop ``scan_mode`` with ``hclk`` low.
- No layout or sign-off run was made for this change, which touches
  documents and one comment of the scan bench only.
