Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it. Each case below failed on the plan as
it then stood. The table gives the fix and the test or run that covers it.
Run names are the testbench's ``+test=`` values.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Each lane framed its own blocks and fusion waited for all eight. A
       10-cycle gap on one lane put its blocks 10 cycles behind, every fused
       estimate then landed 36 cycles after its block, and all lanes froze. A
       lane enabled in traffic never matched. An estimate 64 cycles late
       loaded as the next block's.
     - high
     - One block timer frames every lane through equal pipelines. Fusion runs
       on a fixed schedule and never waits. Estimates carry their block index,
       and missing or mismatched ones are left out and flagged.
     - ``gaps`` run; round-trip probe on every lane (``make latency``)
   * - The pilot flag repeats every 16 cycles, so it cannot mark a block
       start. After a one-cycle gap the pilot at block cycle 40 was taken as
       the first pilot and correlated with the wrong sequence and sign.
     - medium
     - Lanes run in lockstep and start runs at block starts. Pilots are
       checked against the block strobe, and a misplaced pilot or a gap sets
       a sticky framing flag until the next block.
     - ``framing`` run
   * - The window sum subtracts the block W back. When W changed from 16 to
       8, eight blocks stayed in the sum for good, and from 8 to 16 it
       subtracted blocks already gone. The same after reset or a gap.
     - high
     - The sum and a fill count are cleared on reset, gap and change of W.
       Nothing is subtracted until W blocks are in, and the estimate is valid
       only then.
     - ``window`` run against the reference model
   * - Configuration to the partitions was called static, yet the shadows
       change at block boundaries. A gain going from 0111 to 1000 could be
       read as 1111 for a cycle, and the path to partition 7 was untimed.
     - medium
     - ``cfg_*`` are timed ports with budgets, loaded only on a registered
       ``cfg_apply`` at a block start.
     - partition port budgets in its constraints; ``window`` run
   * - 16QAM is symmetric under 90 degrees. A noise burst that moves the phase
       accumulator by 90 degrees leaves the loop locked on the rotated grid.
     - medium
     - In pilot cycles the refiner compares the corrected lane 0 symbol with
       the known pilot and removes the nearest multiple of 90 degrees.
     - ``slip`` run (recovery within 16 cycles)
   * - A fabric reset cleared the register file while the core still saw
       the apply request, so a block start in that window copied defaults or
       mixed bits into the shadows.
     - medium
     - Register file and handshakes are reset by ``rst_n``. ``hresetn``
       resets the AHB-Lite interface alone.
     - ``ahb`` run (``hresetn`` in each cycle of an apply)
   * - A short loss of lock reset the core's shadows while the register file
       kept its values. Read-back looked right and nothing reloaded them.
     - high
     - An apply runs by itself after every core reset, before output valid
       can rise. A sticky flag records the loss of lock.
     - ``lock`` run
   * - The PLL reset control and settings were plain scan flops. In shift
       they change every 10 ns, against the PLL's 20 ns rule.
     - medium
     - The PLL is held in reset while ``scan_mode`` is high, and the hold
       count restarts when it falls.
     - ``resets`` run with the PLL model's rule check; scan shift simulation
       of the whole netlist (``make top-scan-shift``)
   * - Rotating every matrix at the top twice needed about 192 real
       multipliers, over 77,000 cells against 14,000.
     - high
     - Phase and polarization are separated in the partition. The top works
       on angles and phase-free matrices with adders.
     - first synthesis of the top: 24,820 cells (plan, section Sizes)
   * - With all partitions in R0 the estimate pins of partitions 3 and 4 lay
       over the PLL halo, and about 200 nets had to run sideways in a 12 um
       channel beside the exchange wires.
     - high
     - Partitions 4 to 7 are mirrored. Estimate pins lie within 29 um of the
       west edge in R0. The channel above the halo is 12 um and the spine
       62 um.
     - floorplan check script; global route of the top without overflow
       (runs cpr_top-02 to cpr_top-06)

The budgets check also found that the top's static IR drop stays within
1.5% only with VDD bumps no more than about 45 um apart. The plan uses
40 um. The top's IR run covers it.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The timer started only on the first run after reset. A later run that
       began its own block 16 cycles into the timer's block had every pilot
       on a legal cycle but with the wrong index, and no flag was raised. A
       loss of lock restarted the timer in mid-block.
     - high
     - The timer restarts its grid at the first valid cycle after all
       enabled lanes were idle. ``core_ready`` tells the equalizer when to
       start, at block cycle 0.
     - ``idle`` run (restart after an idle gap); ``lock`` run
   * - The phase removed from the matrix was undefined. Half the
       determinant's phase is known only modulo 180 degrees, so a phase
       passing 90 degrees flipped the phase-free matrix and the window sum
       cancelled. Neighbours on different branches cancelled in smoothing.
     - high
     - Half the determinant's phase, on the branch nearest the previous
       block's angle. The fusion engine unwraps each angle modulo 180 degrees
       against the common phase and negates the matrix when it shifts the
       angle by 180 degrees.
     - ``drift`` run (laser frequency offset of three turns), against the
       reference model
   * - The corrector used the conjugate transpose, which does not invert a
       channel with gain or polarization-dependent loss. With a gain of 0.8
       the outer levels fell below the decision threshold.
     - high
     - The corrector uses the inverse, formed once a block as the adjugate
       times one real reciprocal of the determinant.
     - ``workload`` run with gains of 0.7 to 1.0 and polarization-dependent
       loss
   * - Configuration could change while the core copied it, giving mixed or
       metastable shadows, and an automatic apply could load a half-written
       set.
     - medium
     - An apply copies the register file into holding registers, which stay
       still until the core acknowledges. The automatic apply reuses them. A
       second apply while one is busy gets ERROR.
     - ``ahb`` and ``window`` runs
   * - An apply before traffic never completed, because applies waited for a
       block start that the stopped timer never gave.
     - medium
     - While the timer is stopped an apply is taken at once in the top and
       the partitions.
     - ``idle`` run
   * - AHB writes were accepted with OKAY and lost while ``rst_n`` held the
       register file in reset and ``hresetn`` was high.
     - medium
     - Every register access gets ERROR while the register file's
       synchronized reset is active, including a transfer whose data phase it
       interrupts. The response logic stays on ``hresetn``.
     - ``resets`` run

Closure round
-------------

The third round read what had been built: plan, interface, flow scripts,
constraints, run records, sign-off excerpts and both layout pictures. Each
finding below was then tested or run.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The partition synthesized to 29,523 cells at ``COEFF_WIDTH`` = 10,
       23% over the planned 24,000, and the width that moves the size most
       had not been measured.
     - medium
     - Synthesized at 8, 9 and 10 bits (27,829, 28,406 and 29,523 cells).
       Every run passes at each width, so the width is 8. The plan's sizes
       are the measured ones.
     - run tracker-05; every testbench run at ``COEFF_WIDTH`` = 8
   * - The workload run, credited with the corrector's inverse under gain
       and polarization-dependent loss, compared outputs with the model but
       never counted wrong decisions, so a scaling error shared by RTL and
       model passed.
     - medium
     - The run slices every corrected symbol in steady traffic against the
       transmitted one and fails on any wrong decision. Seen to fail with
       the coefficient's fraction off by one in the package.
     - ``workload`` run
   * - The top's final layout needed a second ECO round on a sign-off run's
       parasitics, because the router's extraction gave the channel wires
       between partitions 3 and 4 about 195 ps of slew and sign-off 321 to
       328 ps. Those were fusion exchange nets that could not cross the
       centre line in the 12 um channel above the PLL halo.
     - high
     - The router's extraction spreads a wire's coupling along it, and the
       extractor that sign-off runs puts it on the far node. The flow now
       uses that extractor for its ECO, flat timing and hand-off SPEF. The
       channel above the halo is 18 um, so the exchange no longer climbs.
     - run cpr_top-07; ``make signoff`` runs sign-off once a level
   * - The partition's Liberty views were written after an extraction that
       the timer never read, and with the SDC's driving cell, so their
       outputs were about 70 ps early and input setup about 45 ps long.
     - high
     - The views read the partition's SPEF and are written from the
       constraints without ``set_driving_cell``.
     - ``make model-check``
   * - The README and plan said that the PLL halo carries no signal
       routing on M1 to M7, but the PLL's own pin wires leave north on M5
       through a window in the keep-out.
     - low
     - The plan, integration notes and README state the keep-out as built,
       and a layout check verifies it on the routed top.
     - ``make top-check-keepout`` and its bad case
   * - The reference model did not follow a block cut short by a timer
       restart, so the testbench kept to the framing rules, and two top
       and three partition mutants survived.
     - medium
     - The model follows cut blocks, late estimates and the timer's fusion
       rule. A new run breaks the framing rules, and the lock run adds a
       glitch shorter than one core cycle. Partition mutant 95 still
       survives (plan, section Known limits).
     - ``violation`` and ``lock`` runs; mutants in run signoff-clean-01

Phase step round
----------------

The fix for lasting phase steps (plan, sections Block phase, Fusion,
Decision-directed loop and Phase steps) was reviewed before its RTL patch,
against the requirements, the plan and the proposed change alone. The first
proposal took the block phase's reference from the previous estimate's
matrix, took every fused step against the previous common phase, and
measured the pilot on one polarization. Each finding below failed on it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - W = 1 and a 180 degree step inside a block. The estimate of block k
       carries the matrix of block k-1 but the reference came from block
       k-2, so even and odd blocks chose their branches in two chains, and
       the branch alternated after a rank-deficient step block.
     - high
     - The reference is the window sum before block k's P, shifted to 12
       bits, whenever the window holds a block. W = 1 still fails after a
       rank-deficient block and is listed in Known limits.
     - ``phase_step`` run (W = 16); Known limits
   * - Every lane steps 180 degrees at block cycles 57 to 8. With kept
       branches every step lies at the wrap, noise picks its sign, and the
       common phase moved by (m - 4) x 45 degrees for m lanes wrapping up.
     - high
     - Steps are taken around a pivot lane, the lowest present within an
       eighth of a turn of the reference, else the lowest present.
     - ``phase_step`` run, all-lane 180 degree steps
   * - A lane that stepped 180 degrees alone rejoins after a timer restart,
       takes the branch nearest the common phase, and its negated matrix
       cancels its neighbours' smoothing.
     - high
     - Not fixed: choosing a joining lane's branch from its matrix needs
       multipliers in the fusion. Lanes further than a quarter turn from the
       pivot are left out of the common phase, and the case is listed in
       Known limits with its remedy (write the offset again).
     - Known limits
   * - A single noisy pilot in steady traffic at 16 dB SNR: the 11.25 degree
       dead zone is 1.6 deviations of one polarization's pilot angle, so
       corrections fire on noise.
     - high
     - The pilot is measured on both polarizations, which halves the noise
       power. The plan states the dead zone in deviations at the workload's
       noise and at 16 dB, and lists the low-SNR behaviour.
     - ``workload`` run (no wrong decisions); Known limits
   * - Decisions turn wrong before the step, because the interpolated pilot
       phase starts to move at the anchor before it.
     - medium
     - The plan says so, and the ``phase_step`` run counts a step's errors
       from one segment before its first output symbol.
     - ``phase_step`` run
   * - The slip flag was promised for steps of 60 degrees or more and denied
       for 30 degrees or less, but near 45 degrees the pilot's noise decides.
     - medium
     - The flag is defined as q not 0 at any pilot, and the run's behaviour
       is given as observed. The bench compares the flags with the model.
     - ``phase_step`` run
   * - A 180 degree step while the window fills after a clear still used the
       previous angle, so the first estimate came out at a quarter of its
       value.
     - medium
     - The window sum is the reference from the first block after a clear.
     - ``phase_step`` run
   * - With W of 8 or 16 the step block stays in the window and lowers the
       decision margin for W blocks, which the plan hid behind "as free of
       errors as before".
     - medium
     - The plan gives the margin loss for W = 8 and 16.
     - plan, section Phase steps
   * - Three CORDIC iterations a cycle on the pilot path, the widths of X,
       of the fused steps and of their sum, and the 121-cycle figure, which
       used the 9-cycle budget where the design takes 7.
     - low
     - Widths and the 119-cycle figure are in the plan, and the partition's
       timing run holds the iterations to the clock.
     - tracker ECO sign-off (slack)

Taper round
-----------

The taper of the fused steps (plan, sections Fusion, Phase steps and Known
limits) was reviewed against the plan and the proposed change alone,
without its RTL. We worked lone steps of 30 to 180 degrees at block cycles 9,
32 and 55, all-lane steps, noise of about 170 units at both band edges,
restarts, and the pivot being the lane that moved, and checked the numbers
with a short script of steps 3 to 5. The findings below failed on the
proposal or on its text.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The taper makes ψ depend on which lane is the pivot. A lone step s
       of 45 to about 60 degrees on a lane numbered below the pivot leaves
       that lane within an eighth of ψ after one block, so it becomes the
       pivot and the others are tapered against it. With n = 2 and 55
       degrees on lane 0, lane 1 is moved by 37.5 degrees (27.5 with the
       linear rule, 17.5 when lane 1 steps). At the top of the range (60,
       56 and 50 degrees for n = 2, 3 and 8) noise picks the pivot, and ψ
       jumps once by 2s - 90 degrees (30, 22 and 10), at any block after
       the recovery bound.
     - high
     - Not fixed in release 1.1 and listed in the plan's Known limits. The
       rule needs a pivot that does not depend on lane order, for example
       the lane with most others within an eighth, or a taper taken around
       the linear mean.
     - None. The ``phase_step`` run steps lane 0 alone only by 30, 90,
       120 and 150 degrees. Its returns of lane 0 (steps 36 and 54) now
       cost the other lanes 3 to 60 wrong decisions each, against 0 to 2,
       within the bound.
   * - The same dependence after a restart, where lane 0 gives the
       reference, and after an all-lane step of more than 45 degrees, where
       no lane is within an eighth and lane 0 is the pivot. With lane 0 off
       by s from seven others, ψ settles s - 7(90 - s)/8 degrees from them
       and stays (33.75 at s = 60, 71.25 at s = 80, against 7.5 and 10 with
       the linear rule). Seven refiners carry the offset, and steps over 45
       degrees set their slip flags.
     - high
     - Not fixed in release 1.1, with the finding above, and listed in the
       plan's Known limits.
     - None
   * - The plan said a lane's pull falls to zero at the quarter turn. Its
       step falls to ``d_p``, so the lane counts as a copy of the pivot,
       and leaving n moves ψ by the pivot's noise against the others
       divided by n. A lane at ``e_i = -16384`` is still counted.
     - low
     - Plan wording: the step falls back to ``d_p``. No change to the rule.
     - plan, section Fusion
   * - "Pulls the others by less than its step" held for the linear rule
       too (s/n) and is false while the lane that moved is the pivot.
     - low
     - Plan wording: ψ moves by (90 - s)/n while another lane is the
       pivot, in sections Fusion and Phase steps.
     - plan, sections Fusion and Phase steps
   * - Known limits named only the 180 degree case, from step 43. The run
       also leaves lane 0 alone in the common phase during step 17 (150
       degrees) and with lane 3's tapered share during step 35 (120
       degrees), and lanes 3, 4 and 7 after step 65.
     - low
     - Plan wording: Known limits lists every such span of the run.
     - ``phase_step`` run with the fusion's pivot and count printed by the
       model
   * - The round-trip table still gives cycles 10 to 13 for unwrap, signs,
       common phase and smoothing. The taper adds a compare and a
       subtraction per lane before the sum, and nothing says where.
     - low
     - The stage is split in three: branches and steps in cycle 10, the
       pivot in cycle 11, offsets from the pivot and tapered steps in cycle
       12. The table gives each, and the round trip becomes 25 cycles of 32
       (margin 7).
     - latency probe on the patched RTL (``make eco-latency``), and the
       ``violation`` run, whose block restarts fall beside the estimate's
       arrival

These cases held. The three parts of the step meet at ``e_i = ±8192``
within one unit (8191, 8192, 8191 above the pivot's step), so 170 units of
noise there move ψ by at most 170/n, and near the quarter turn by about the
noise over n instead of a quarter turn over n (at most 5 degrees a block
for n = 2 in the script, 48 with the linear rule). A step stays within
-40,960 to 40,959, so 17 bits hold it and the sum of eight needs the 20
bits given. All-lane steps, 180 degrees across the wrap included, give
offsets near 0 from any pivot and never reach the taper. The step block of
a lone step, which carries about half the step at cycle 32 and noise for a
rank-deficient 180 degree step, now pulls ψ by at most an eighth of a turn
over n. Outside the pivot case a lone step moves the other lanes by at most
45/n degrees, under the 45 degrees that sets the slip flag, so the slip
text holds. A window clear keeps ψ, and the decision-directed loop's
budget is not touched by the fusion.

Power round
-----------

The clock gating of release 2.0 was reviewed with the requirements, the
plan's section Power and the proposed RTL and clock tree changes alone. The
review worked each case cycle by cycle and ran the old and the new RTL side
by side on random traffic. The partition's and the top's gates changed no
output in those runs.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The fusion gate's enable took the OR of the four partitions'
       ``est_out_valid``. Lanes 0 and 3 are 230 um apart, so any gate sits
       at least 115 um from one pin, and the path adds an OR, the gate's
       setup and the gate's earlier clock to the 150 ps estimate bus
       budget, which was sized for one register beside the partition.
     - medium
     - The gate opens on the block timer's sample strobe, the cycle before
       the fusion start, which is local to the spine.
     - ``make release-match``; top bench; flat timing
       (``make top-flat-timing``)
   * - Registers that loaded in every cycle (samples, far side, sum, phase
       product, ``est_in``) were given new load conditions behind the gate,
       about 2,700 hold multiplexer bits, each a mutant that no test can
       kill.
     - medium
     - The conditions are removed. These registers load in every cycle in
       which the gate is open and are read only in the open cycle after
       the step that loads what they need.
     - ``make release-match``; top bench
   * - The partition's tree script reads the SRAM gate cell, which the
       proposed change did not show being set, and an unknown cell would
       stop the swap.
     - low
     - The cell is set in the partition's settings (ICGx4) and the script
       stops with its name if the library lacks it.
     - partition flow, tree stage
   * - The plan said gates are cloned where their flops spread, and the
       scripts clone none.
     - low
     - Plan wording: no gate is cloned, because every enable meets timing
       from one place and a clone would move the gating point up the tree.
       Insertion and skew were measured with the gates in place.
     - ``make top-clock-targets``
   * - The plan said a core reset opens every gate, but the receive, the
       inverse and both SRAM gates have no reset term.
     - low
     - Plan wording. None of these gates carries a register with a reset.
     - ``make xcheck``
   * - The estimate table was inconsistent: the subsystem sums to 170 mW,
       not 175, and the fusion row's saving used an open share that its
       own figures did not give.
     - low
     - The table was rebuilt from the flop counts and the open cycles.
     - run power-01

These cases held. Every gate's enable covers its registers' loads at the
block boundaries, in the correlator's steps 1 to 15, the window steps 12,
14 and 15, the interpolator's receive, inverse and segment loads and the
fusion's schedule. A window change or lane disable in mid-block executes
its clear through the window gate on the same cycle as before. The history
SRAM's read data is used only in the cycle after each read. A reset of one
cycle or more reaches every register with a reset behind a gate on the
same edge as on a free clock, and in four-state simulation the gate latch
is unknown only until the first low phase with a known enable, before the
first edge that the reset acts on. Every gate's test enable is
``scan_en``, so shift clocks every chain flop, and a ``scan_en`` pulse in
function changed nothing. The enables come from flops at leaf latency, so
the gates' hold checks have the tree's own margin, and their setup was
timed in both modes at SS and FF. The SRAM gates are fed one level higher
than the flops' leaves, so their path has the flops' cell count.
