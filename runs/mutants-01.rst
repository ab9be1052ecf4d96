mutants-01: cut blocks in the model and tests for the survivors
===============================================================

The reference model did not follow a block cut short by a timer restart,
so the testbench kept to the framing rules. Four mutants survived:

- top 96, ``rtl/estimate_interpolator.sv:97``: ``received_block ==
  ended_block`` stuck at 1 (the estimate's index check);
- top 109, ``rtl/framing_check.sv:104``: the reset value of
  ``block_ended`` stuck at 0;
- partition 97, ``rtl/framing_check.sv:84``: ``!pilot_history[5]`` stuck
  at 1 in ``earlier_pilots_right``;
- partition 106, ``rtl/symbol_delay.sv:54``: the delay line's reset stuck
  inactive for ``start_line``;

and partition 95, ``rtl/framing_check.sv:65``: ``blk_strobe`` inverted as
the load condition of ``block_number``.

The model now tracks blocks on the partition's strobe grid, ends a cut
block for the interpolators, follows the timer's fusion rule, and takes an
estimate only if its index equals the last ended block and it is not late
(block ends more than 72 cycles apart). Each rule was compared with the
partition's own signals in a probe run before it went in. The new
``violation`` run cuts blocks at cycles 3, 8, 9, 41, 57 and 58, stops in
mid-block, places stray pilots in cycles 0, 60 and 63, stops one lane in
mid-block, and sends gaps of 8, 9 and 40 cycles, checking outputs, flags
and estimates against the model. The ``lock`` run adds a lock glitch of at
most 0.9 ns across one core clock edge and one ``hclk`` edge.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before and after
     - Control, before and after
   * - ``cpr_top``
     - 29/30, 29/30
     - 18/20, 20/20
   * - ``tracker``
     - 30/30, 30/30
     - 17/20, 19/20

Each new test was seen to fail with its mutant applied by hand in a
scratch copy: 96 gave 754 output mismatches in ``violation``, 97 a
missed-estimate flag there, 109 ``read 0x054 = 00000000, expected
0000ff00`` there, and 106 ``read 0x054 = 0000ff00, expected 00000000`` in
``lock``. The model's own constants were checked the same way: a late
spacing of 73 cycles, a last cut cycle of 58 or a cut notice of 8 each
failed the run. Mutant 109 is caught by ``violation``, not by the glitch:
it holds ``block_ended`` low in every cycle, so the partition never marks
an estimate late.

Still surviving, with the reason:

- Partition 95 differs only in the cycle after a strobe. A block can end in
  that cycle only with two strobes in a row, which the block timer cannot
  issue. A bench of the partition alone that drives ``blk_strobe`` would
  reach it; the project has none.
- Top 17 (a reset bit of the delay line's write address inverted) is
  equivalent: write and read addresses shift alike, so the delay is the
  same, and the rows read before they are written come out with valid low.

Every run passes at ``COEFF_WIDTH`` 8, 9 and 10, and the mutant figures at 8
match those at 10. The figures above are those of run signoff-clean-01.
