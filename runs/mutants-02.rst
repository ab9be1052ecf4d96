mutants-02: partition mutant 20 of the ECO is equivalent after reset
====================================================================

Sign-off's mutation test of ``signoff/tracker_eco.toml`` (run
signoff-clean-02) left mutant 20 alive:
``rtl/pilot_correlator.sv:293``, ``u_correlator.cross_real[26]`` inverted
at the register's Q. In the netlist that the test builds, the inverted Q
feeds every read of the register, its hold path included.

Cause
-----

``cross_real`` is loaded at run step 3 and summed at step 4, and its only
use that reaches state is the load of ``block_angle`` at step 11, through
the octant and ``far_branch``. With the inverted Q in the hold path the
stored sign bit flips in every cycle that the register holds. The read is
wrong at step 4, where the sum takes the inverted bit and the inversion at
the output cancels it again (modulo 2^27), right at steps 5, 7, 9 and 11,
and wrong at 6, 8 and 10. Steps 4 to 11 follow step 3 one a cycle, and a
restart goes back to step 1, so step 11 always reads the right value and
no output changes in any cycle.

Evidence
--------

- Simulation: the twelve runs of ``signoff/tracker_eco.toml`` with the
  mutant built in by hand (the netlist's form, and a plain hold for
  comparison) pass, 12 of 12 each, as without it. A passive monitor that
  kept a signature of every partition output in every cycle, valid or not,
  of ``block_angle`` and of the octant at step 11, for all eight lanes,
  found both mutants equal to the RTL in all twelve runs. These probe runs
  were made in a working copy and are not in the repository.
- Proof: ``make eco-mutant-proof`` binds a twin of the register with the
  inverted Q beside the real one in the patched correlator and proves by
  k-induction, from a reset in the first cycle, that at step 11 the twin
  reads as ``cross_real`` and gives the same ``far_branch``::

      summary: engine_0 (smtbmc yices) returned pass for basecase
      summary: engine_0 (smtbmc yices) returned pass for induction
      summary: successful proof by k-induction.
      DONE (PASS, rc=0)

- Bad case: ``make eco-mutant-proof-bad`` asks the same at step 10, which
  must fail. Induction fails on the twin's assertion. Step 10 lies over 60
  cycles after reset, beyond the base case's depth of 12, so the job ends
  UNKNOWN with the induction's counterexample, not with a trace from reset;
  the target passes only on exactly that result::

      summary: engine_0 (smtbmc yices) returned pass for basecase
      summary: engine_0 (smtbmc yices) returned FAIL for induction
      summary:   failed assertion pilot_correlator._witness_.check_928 at cross_real_twin.sv:69.7-69.40
      DONE (UNKNOWN, rc=4)

Without the reset in the first cycle the proof fails: a register that
powers up at run step 9 reaches step 11 two cycles later. Outputs are
undefined before reset, so this is outside operation.

Why sign-off's own proof does not replace the mutant: its proof on the
whole partition ran out of its time limit (an empty log of the miter, and
the spread proof at frame 37 after 10 s), and an undecided proof counts as
a survivor. Read from the logs of signoff-clean-02, not run again.

The mutant stays a survivor in sign-off's count (the partition still meets
both bars), and the plan's Known limits call it equivalent.
