mutants-03: two survivors of the top's ECO get runs that catch them
====================================================================

Sign-off's mutation test of ``signoff/cpr_top_eco.toml`` in the clean run
signoff-clean-03 (commit ``cac6f0a``) caught 28 of 30 mutants of the whole
draw (one more proved equivalent) and 19 of 20 of the control draw. Three
mutants survived:

- 17 (all): ``rtl/symbol_delay.sv:28``, bit 5 of the reset value of
  ``u_tracker_5.u_delay.write_address`` inverted. This is the equivalent
  mutant already listed for release 1.0 (plan, section Known limits): it
  rotates the rows of the delay line but not its delay.
- 27 (all): ``rtl/pilot_correlator.sv:351``,
  ``u_tracker_5.u_correlator.reference_valid`` stuck at 1 as the condition of
  ``reference_valid ? cross_angle : previous_angle``. This is the ECO's new
  branch rule (plan, section Block phase, step 4). With an empty window the
  mutant takes the branch against the octant centre of a zero sum
  (22.5 degrees) instead of against the previous angle, which a window clear
  sets to 0, so the first block after a clear differs when the half angle
  lies between 90 and 112.5 degrees. After reset the fusion chooses every
  lane's branch afresh and hides the difference; after a change of W the
  lanes stay present and keep their branch, so the difference reaches the
  outputs. No run cleared a window in that sector.
- 103 (control): ``rtl/block_timer.sv:42``, the reset condition of
  ``u_timer.first_block`` inverted, so the fusion never sees the first
  block of a run. After a timer restart it then keeps the old common phase
  as reference and the lanes' old branches (plan, section Fusion, steps 2
  and 3). The runs restart the timer only with the phase unchanged, where
  both references agree.

Two runs were added to the testbench (``eco/testbench.patch``, commit
``d3bc36a``), at both levels of the ECO:

- ``window_clears``: the common phase moves by 22.5 degrees eight times,
  and after each step has been taken up a change of W clears every window
  with the lanes present, so each lane's first block after a clear falls once
  in each eighth of a half turn.
- ``timer_restarts``: the block timer stops six times, and while it stands
  lane 0 steps alone by +-60, +-120 and +-180 degrees, once all lanes by
  -120 degrees. Lane 0 is the fusion's reference after a restart.

Both compare every output against the model, as the other runs do.

Evidence
--------

The bench was built in Verilator from the patched sources of signoff-clean-03
as sign-off builds it (the same options and cell models), with a bound module
that forces the mutated signal when a plusarg asks for it:
``u_tracker_5.u_correlator.reference_valid`` to 1 (mutant 27) and
``u_timer.first_block`` to 0 (mutant 103; the real mutant differs from the
force only while reset is low). Seed 1, all fourteen runs. This scratch build
is not in the repository::

    no force:    14 of 14 runs pass
    mutant 27:   13 of 14 pass; window_clears fails:
      NOTE window_clears reading plan: 2947 mismatches plan cycle 6218 lane 5
    mutant 103:  13 of 14 pass; timer_restarts fails:
      NOTE timer_restarts reading plan: 14485 mismatches plan cycle 1231 lane 0

Without the new runs both forced mutants passed all twelve runs, as sign-off
found.

In the clean run signoff-clean-04 (commit ``d3bc36a``) sign-off's own
mutation test with the two runs caught both: ``cpr_top_eco`` 29 of 30 (one
more proved equivalent; mutant 17 survives) and 20 of 20 of the control
draw. The same run failed the design check of both ECO configurations,
since the locked limits allow at most 12 bench runs and there were 14.

Folded into phase_step
----------------------

Commit ``a588a77`` moves both sequences to the end of the ``phase_step``
run, after its figures, and removes the two runs. Placed there, eight window
clears 22.5 degrees apart no longer caught mutant 27: between clears the
channel's random walk moves the phase by about 9 degrees, enough to skip the
sector. The clears are now 24 steps of 7.5 degrees. The same scratch build,
run ``phase_step`` alone::

    no force:    BENCH PASS, 0 mismatches, FIGURE phase_step_recovery_cycles 104
    mutant 27:   FAILED, NOTE phase_step reading plan: 3427 mismatches plan cycle 461484 lane 4
    mutant 103:  FAILED, NOTE phase_step reading plan: 14937 mismatches plan cycle 462991 lane 0

In the clean run signoff-clean-05 (commit ``805f4ba``) sign-off's mutation
test of this bench caught both: ``cpr_top_eco`` 29 of 30 (one more proved
equivalent; mutant 17 survives) and 20 of 20 of the control draw, with 12
bench runs.
