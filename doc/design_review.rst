..  ==========================================================================
..  design_review.rst    Findings against the plan and their fixes
..  ==========================================================================

==========================
Libourne-BF design review
==========================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets, clock and
power plans, and the design's own hazards. Findings R1 to R12 came from that
reading and were fixed in the specification before the RTL was written. C1 to
C4 came from a second reading of the plan after the RTL had been written, and
were fixed in the specification and the RTL together. N1 was found by the
reference model, and its fix went into the specification and the RTL. E1 to
E7 came from a review of ECO 1 (release 1.1) and are listed in section 4.
G1 to G5 came from a review of the plan of the 1.25 GHz grade (release 1.4),
and H1 to H7 from a review of the change that followed it, and both are
listed in section 5. S1 to S5 came from a review of the plan of the spare
cells (release 1.5) and of ECO 2 (release 1.6), and a second review of the
spare cells as built and of ECO 2 gave findings that section 6 numbers from
R1 again, so a reference to one of them names the section. The last column
names the test or run that covers the finding. The model tests are in
``model/tests`` and the testbench runs are listed in the test plan
(testbench document, section 2).

2. Findings
===========

The findings are listed in the following table. Rows R1 to R12 were found
in the plan, C1 to C4 in a second reading of the plan, and N1 by the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Phase E computed all 64 elements, so (i, j) and (j, i) were rounded apart. The anti-Hermitian error grows by 1/lambda per update until the nulls are lost.
     - Upper triangle only (36 products), mirrored with conjugation, ``Q(M_ii) = 0``. Each bank still takes 32 writes.
     - model ``test_hermitian_and_null_depth`` (20,000 updates at m = 4 and 10), bench ``workload`` (over 300 updates at m = 4)
   * - R2
     - serious
     - Weights swapped when their last write ended, in cycles, so an edge 14 or 15 samples after a tick gave different beams at 16- and 18-cycle spacing.
     - Weights of the slot at sample T swap at the first edge at or after sample T + 16. Earlier edges count as late swaps.
     - bench ``swap_edges`` at 16- and 18-cycle spacing
   * - R3
     - serious
     - The inverse SRAMs were never initialized, a reseed before any window closed used a load of 0, and a zero steering vector gave q = 0, all reaching 1/0.
     - The inverse is invalid until the first reseed. ``LOAD_MIN`` has a nonzero reset value. The update skips at ``d < 2^11`` and a beam with ``q <= 0`` gets zero weights, each with a sticky flag, so the reciprocal never sees 0.
     - bench ``reseed``, model ``test_reseed_before_first_window_uses_load_min``, gate-level runs from random starts
   * - R4
     - serious
     - Gated flops kept their power-up state through reset because the gates opened only for jobs.
     - Every clock gate is forced open while its domain's reset is asserted.
     - bench ``reset_both``, four-state reset simulation, gate-level runs from random starts
   * - R5
     - serious
     - A core reset between the two synchronizer edges of a window-read acknowledge cleared the word, and APB completed with a zero word.
     - Registers that hold data across a handshake have no reset.
     - bench ``reset_core``
   * - R6
     - serious
     - LANES = 3 adds no throughput, and LANES = 1 cannot fit an update and a weight job in one 256-cycle tick period.
     - LANES is 2. Synthesis counts both (LANES = 1 as the total less one lane).
     - synthesis record, bench figure ``update_cycles`` (107)
   * - R7
     - serious
     - The outline sized from the synthesized area would end near 60% utilization after scan, taps, clock tree and repair.
     - The core is sized from the projected final area over 0.54 and fixed at RTL freeze.
     - floorplan check on the placed and final layouts (54.1% final)
   * - R8
     - minor
     - A stored shared exponent falls by about 0.09 bit per update at m = 4 and would wrap.
     - No absolute exponent. ``M`` and ``s`` are renormalized together through the pending shift ``p``.
     - model ``test_field_ranges``, ``model/long_run.py`` (10^6 updates)
   * - R9
     - minor
     - A command crossing from pclk could land in either of two slots.
     - Each command's tick index is reported. Bench runs keep commands away from ticks.
     - bench ``commits``
   * - R10
     - minor
     - A beam-path stage added after freeze would move the fixed latency.
     - The stage is always present. The latency is 25.
     - bench ``workload`` latency figures
   * - R11
     - minor
     - Straps chosen from cell current alone can miss macro M4 stripes, and a single-cut stack drops about 13 mV at 3 mA.
     - Straps of both nets cross every macro stripe, with two or three stacks a stripe and net and seven V5 cuts a stack (``flow/macro_straps.tcl``).
     - sign-off grid and ir checks: 1.27% VDD, 1.00% VSS (run signoff-5; run record ``ir.rst``). The first layouts had one single-cut stack a stripe and net and dropped 3.32%
   * - R12
     - minor
     - At N x D below about 176 a readout mixes two windows.
     - Each word returns with the window's sequence number.
     - bench ``window``
   * - C1
     - serious
     - After a silent period at m = 4 the forgetting scalar shrinks by 2^32, and a returning signal drives ``P_11`` to zero or below, so the inverse never recovers.
     - ``s`` is floored at 2^16 (2^-8 of the largest mantissa), and an update with ``d < 2^11`` is skipped with a sticky flag. A first floor of 2^12 still failed in 5 of 10 model seeds.
     - model ``test_null_depth_recovers_after_silence``, bench ``silent``
   * - C2
     - serious
     - ``presetn`` during a pending commit cleared the payload while ``clk_core`` could still load it, mixing old and reset values.
     - The commit and command payloads are held in registers without reset. ``clk_core`` takes a seen request whole, and an unseen one is dropped.
     - bench ``reset_apb`` (presetn in each cycle of a commit)
   * - C3
     - serious
     - A window read waited on a clock gate that only ticks open, so with the stream stopped APB hung.
     - The SRAM clocks and the window read port are on the ungated clock.
     - bench ``window`` (reads with the stream stopped)
   * - C4
     - minor
     - A reseed on the window-closing tick could use the old trace, a partial sum or the new one.
     - A reseed uses the trace of the last window closed before its tick (slot step 4 follows step 2).
     - model ``test_reseed_on_window_closing_tick_uses_previous_trace``, bench ``reseed``
   * - N1
     - serious
     - With 18-bit mantissas the interferer's eigenvalue of ``M`` is about 10 LSB at 31 dB INR, so rounding drove the inverse indefinite in 5 of 5 model seeds at m = 4 (found by the reference model).
     - One LSB of diagonal leakage is added to ``I(N_ii)`` in each update, and the Q part of ``N_ij`` saturates symmetrically so that its conjugate fits 18 bits.
     - model ``test_null_depth_strong_interferer``, run record ``model_null_depth.rst``

3. Checked and found sound
==========================

SRAM port use in every phase, covariance headroom over 4,096 snapshots (2^30
below 2^31), the update and the weight job within one 256-cycle tick period,
the beam latency within 28 cycles, the SRAM path timing, the port budgets,
the pin counts per edge and the facing orientation of the inverse banks were
worked through and need no change.

4. ECO 1 review
===============

ECO 1 adds ``AUTO_RESEED`` (``CONTROL`` bit 3), with which a skipped update
makes a reseed pending for the next tick. The review took only the
requirements, the changed specification and interface document, and the
change as it was requested, and worked cases through them. It came before the
RTL patch was final.

The findings are listed in the following table. The fixes went into the
specification and the interface document, and the fix of E2 also into the
RTL and model patches. A bench run named here is a run of the testbench of
the ECO 1 copy, whose checks are listed in the test plan (testbench document,
section 8), with the case or check in parentheses. The model tests named are
those of the patched copy. Release 1.2 folded the patches into the sources,
so these checks and tests are now those of the testbench and the model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - ``AUTO_RESEED`` cleared by a command that takes effect in the consuming slot, ``presetn`` while the core's value is 1, or ``rst_core_n`` alone after bit 3 was written as 1. In each case the block differs from release 1.0 while ``AUTO_RESEED`` reads 0 or acts as 0.
     - The match with release 1.0 is stated as a write history: it holds when no ``CONTROL`` write has set bit 3 since the earlier of the last ``rst_core_n`` and the last ``presetn``. Clearing ``AUTO_RESEED`` does not cancel a pending reseed.
     - model ``test_clearing_setting_keeps_pending_reseed``, the release part of the twelve bench runs, with bit 3 never set; bench ``reseed`` (case ``auto_requests``, ``AUTO_RESEED`` 0 in the consuming slot), ``reset_apb`` (``presetn`` with a reseed pending, a second skip reseeds while ``CONTROL`` reads 0x00000001), ``reset_core`` (``rst_core_n`` with a reseed pending, ``CONTROL`` reads 0x00000009 and no reseed follows)
   * - E2
     - medium
     - After ``presetn`` alone or ``rst_core_n`` alone, ``CONTROL`` bit 3 and the core's ``AUTO_RESEED`` differ, and no register showed the core's value.
     - ``STATUS`` bit 11 mirrors the core's active ``AUTO_RESEED`` and reads 0 after a core reset. The value crosses as one more bit of the status word, above the release bits, so that every release register keeps its name.
     - model ``test_status_mirrors_active_setting``, four-state check of the patched copy (``STATUS`` 0x00000004 after reset); bench ``reset_apb`` (``STATUS`` bit 11 across ``presetn`` alone) and ``reset_core`` (across ``rst_core_n`` alone)
   * - E3
     - low
     - The sample stream stops after a skip, so the pending reseed lasts longer than any tick period.
     - A pending reseed lasts until step 2 of the next slot, however long the stream pauses, and only a core reset drops it.
     - bench ``reseed`` (case ``auto_requests``, a pause of 30,000 cycles after a skip with a command in it), ``reset_core`` (``rst_core_n`` with a reseed pending)
   * - E4
     - low
     - A command reaches the core just before the tick after the skip. The table gave that tick, but section 8.1 of the specification allows either of two ticks.
     - The row is phrased by the tick at which the command takes effect, which ``COMMAND_TICK`` gives.
     - model ``test_setting_after_skip_gives_no_reseed``; bench ``reseed`` (command sweep: ``CLEAR`` written at 4-cycle steps up to the tick after a skip, outcome chosen by ``COMMAND_TICK``; setting sweep: ``AUTO_RESEED`` set around the skip's own tick)
   * - E5
     - low
     - Software probes for release 1.1 by writing ``CONTROL`` bit 3 while the block adapts, so a skip between two commands reseeds, or while the core is in reset, so the write fails and bit 3 reads 0.
     - A probe made after a core reset and before the first ``RESEED``, with a check of ``apb_pslverr`` (interface document, section 4.8). ``ID`` is described as the block identifier, unchanged in release 1.1.
     - model ``test_probe_leaves_no_trace``; bench ``reset_core`` (release probe, first with its write during ``rst_core_n``)
   * - E6
     - low
     - A ``CLEAR`` takes effect in the consuming slot, or a second skip comes while ``UPDATE_SKIPPED`` is still set. The register table said that ``SKIPS`` rises and ``irq`` rises for every skip.
     - The register table holds for a consuming slot without a command, and ``irq`` is given as a level. ``SKIPS`` counts the automatic reseeds except one whose consuming slot takes a ``CLEAR``.
     - model ``test_clear_keeps_reseed``; bench ``reseed`` (case ``auto_requests`` and the command sweep, ``CLEAR`` in the consuming slot), ``silent`` (case ``auto_skip``, second skip with ``UPDATE_SKIPPED`` set and ``IRQ_MASK`` bit 0 at 1)
   * - E7
     - low
     - A skip comes before any window has closed, and a weak window then closes in step 4 of the skip's slot. The load stays at ``LOAD_MIN`` and does not follow the trace.
     - The load is given as ``max(LOAD_MIN, T >> LOAD_SHIFT)``.
     - model ``test_window_closed_in_skip_slot_sets_load`` (``LOAD_SHIFT`` 0 and 8); bench ``silent`` (case ``auto_skip``, skip before any window has closed, and the first window closing in the skip's slot at ``LOAD_SHIFT`` 8)

A commanded and an automatic reseed in one slot, a disable, a commit or an
``AUTO_RESEED`` write in the consuming slot, a ``CLEAR`` in the skip's own
slot, a core reset or ``presetn`` with a reseed pending, the crossing of the
new payload bit and the pending flag against the update schedule were worked
through and need no change. The review also found that the first update after
a reseed cannot skip, so automatic reseeds never fall in consecutive slots.
Section 5.5 of the specification states this as a bound, which model
``test_first_update_after_reseed_never_skips`` checks at a load of 0 and
full-scale snapshots, and which the bench asserts while the ECO 1 cases of
``silent``, ``reseed`` and ``reset_core`` stream (``SKIPS`` never rises in
the first update after a reseed).

5. Release 1.4 review
=====================

Release 1.4 closes the same block also at 1.25 GHz (800 ps), with one layout
for both grades. The lane multiplier and the reciprocal's Newton steps take
6-bit pieces of their second operand in place of 12-bit halves, every
latency stays as it was, and both constraint files take the ``clk_core``
period from ``CORE_PERIOD_PS``. The plan of the grade was reviewed before
any change, which gave G1 to G5. The change was then reviewed against the
requirements, the specification and the plan, from the RTL, the
constraints, the specification, the interface document, the timing
constraints document and the start report (run record
``grade_1g25_start.rst``), which gave H1 to H7.

Runs grade-synth-1 and grade-synth-2 synthesized the release 1.4 and the
release 1.3.1 RTL as ``make synth`` does with ``CORE_PERIOD_PS=800`` and
``SYNTH_VT="R L SL"``, and each netlist was then timed at SS with ideal
clocks and no wires. Run grade-compare-1 simulated each changed unit beside
its release 1.3.1 form on the same inputs.

5.1 Findings of the change
--------------------------

The findings against the change are listed in the following table. H1 to
H4 needed changes to the Makefile, the sign-off configuration, the proof
scripts or the layout, which the review did not make. How each was closed
follows the table. The fixes of H5 to H7 went into the documents named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - No build step and no sign-off configuration sets ``CORE_PERIOD_PS``. Synthesis and every layout stage read ``constraints/func.sdc`` at its default of 909 ps, although the timing constraints (section 1) say that the layout is built at 800 ps, and ``signoff/libourne_bf.toml`` has no mode at 800 ps. The modes of that file set no ``vars`` either, so a value exported for the layout would also reach the 1.1 GHz sign-off.
     - The Makefile passes ``CORE_PERIOD_PS=800`` to synthesis and to the layout stages. Each sign-off configuration sets the period in the ``vars`` of both its modes, 909 in the present one and 800 in a new one for the 1.25 GHz grade, which includes the locked limits, adds the 45.0 mW power goal and runs the testbench at 0.800 ns. ``make signoff`` runs both.
     - ``period_ns`` of each sign-off report, 0.909 and 0.800, on one layout
   * - H2
     - medium
     - The proof scripts edit ``lbf_lane.sv`` and ``lbf_recip.sv`` by line and text, and the lane miters compare ``part_high`` and ``part_low``. On the new RTL, mutants s2-8, s2-16, s2-90, s2-109 and recip-same, the lane abstraction, s5-102, lane-enable, s4-105 and s4-105-free no longer apply, and each script stops with its "not found once" message (s2-90, s2-8 and s5-102 were run). ``prove-survivors``, ``prove-survivors-check``, ``recip-sweep``, ``prove-datapath``, ``prove-datapath-check`` and ``prove-survivors2-check`` of ``make ci-formal`` therefore fail.
     - The edits are moved to the new lines, the lane abstraction and the miters take the four pieces ``part_3`` to ``part_0`` (30 and 31 bits), and ``formal/recip_case.py`` splits each step into three pieces. Survivor s2-8 (bit 14 of ``partial_2_low``) is judged again, because that bit now has another weight, and the mutation draw on the new RTL gives its own survivors.
     - ``make ci-formal`` on the release 1.4 RTL, with every check target still ending in its counterexample
   * - H3
     - medium
     - ``make signoff`` runs ``layout-identity``, which compares the build with the hashes of release 1.3 (``runs/layout_identity_release-1.3.txt``). That held for release 1.3.1, which changed tests alone. Release 1.4 changes the RTL, so its netlist, DEF and GDS differ and the target must fail.
     - ``layout-identity`` is taken out of ``SIGNOFF_CHECKS`` for release 1.4.
     - ``make signoff`` of release 1.4
   * - H4
     - medium
     - The rebalanced lane's first stage is still over the budget of the timing constraints (section 3). In run grade-synth-1 the worst path of lane 0 (``operand_a_im[2]`` to ``part_2[60]``) holds 603 ps of raw logic with ideal clocks and no wires, against 560 to 590 ps, in 15 logic cells. The start report's rule of 16 cells passes it because the rule leaves out inverters and buffers, and here they spread the operand bit to eight piece multipliers in place of four and take 146 ps. The worst first-stage path of the release 1.3.1 RTL held 662 ps in run grade-synth-2, so the cut gained about 60 ps.
     - No RTL change yet. Synthesis meets 800 ps by its own estimate with 10.3% SLVT cells, and the layout may use more SLVT in the lane cones. The first layout at 800 ps is sorted by raw logic against the budget as well as by cells. A lane first stage that still fails there takes the plan's third lane stage, whose drain cycles the schedule of specification section 11 and the slot bound must then count.
     - endpoint report of the first layout built at 800 ps, per unit as in the start report
   * - H5
     - minor
     - The start report gave every port path at least 2.5 ps, although the beam outputs, which it named the closest, keep 14.3 ps. It also gave the lanes' second stage a failure of up to 63.6 ps in 18 cells with buffers. Its endpoint list shows a top-level clock-gate enable at 2.5 ps and a second stage failing by up to 68.0 ps, 9 of whose endpoints are 17 or 18 logic cells deep.
     - Both statements corrected in the run record. The deep second stage takes more terms in the cut, and run grade-synth-1 builds the new sum in 12 and 13 logic cells with 558 ps of raw logic at most, within the budget.
     - endpoint list of run grade-start, run grade-synth-1
   * - H6
     - minor
     - The targets that both grades share (specification, section 12.4) left out the bit-slice tolerance of 1 um and the eight scan chains, which the plan of the grade keeps.
     - Both added to the table.
     - ``make check-slices``, ``make scan-flush``
   * - H7
     - minor
     - The integration notes gave ``clk_core`` at 1.1 GHz alone and did not say that the self-contained functional constraints read ``CORE_PERIOD_PS``. A top of the faster grade that reads them as they stand times the block at 909 ps.
     - Integration notes, section 4.1, name the grade and the variable. The views and figures of release 1.4 follow in a release section of their own.
     - read-in check of the release 1.4 views at both periods

The findings that needed changes outside the documents were closed as
follows.

* H1: ``LAYOUT_PERIOD_PS`` (800) reaches synthesis and every layout stage,
  and each sign-off configuration sets ``CORE_PERIOD_PS`` in both its modes,
  909 in ``signoff/libourne_bf.toml`` and 800 in the new
  ``signoff/libourne_bf_1g25.toml``, which ``make signoff`` runs second.
* H2: the proof scripts under ``formal/`` were moved onto the new text, as
  the test plan (section 4.7) gives survivor by survivor.
* H3: ``layout-identity`` stays in ``SIGNOFF_CHECKS`` and compares a clean
  rebuild with the hashes of the release 1.4 layout itself
  (``runs/layout_identity_release-1.4.txt``, from run grade-g7), so the
  release is still seen to rebuild byte for byte.
* H4: no third lane stage was needed. On the layout of run grade-g7 the
  endpoint report at 800 ps (``runs/grade_1g25_g7_units.rst``) finds no
  failing endpoint. The lanes keep +36.6 ps (lane 1, in the one-cycle
  accumulator) and +44.7 ps, and their first stages are not among the worst
  paths. The worst path, +35.5 ps, is a multiplier stage of the reciprocal
  in 13 logic cells.

5.2 Findings against the plan
-----------------------------

The findings against the plan of the grade are listed in the following
table. The plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The beam MAC has the same two-stage multiplier as the lanes. If its first stage were as deep, it would miss by about 77 ps at 0.800 ns, and a stage added to it would move the latency at the ports to 26 cycles, which the fronthaul's fixed delay and the locked testbench forbid.
     - The latency stays 25 cycles. A beam MAC that fails is rebalanced, or takes the cycle of the east-west sample register where the routed hop has the margin, and otherwise it is the grade's listed miss. The start report found its multiplier stages failing by 17.6 ps at most in 10 and 11 cells, so its pipeline is unchanged.
     - start report per unit, beam path included (run record ``grade_1g25_start.rst``), testbench latency figures (25 to 25) at 0.909 ns and 0.800 ns
   * - G2
     - serious
     - The plan expected the update to grow from at most 110 to about 116 cycles, leaving about 10 cycles of the slot at D = 16, while the locked testbench prints the update length and checks no slot bound.
     - The specification (section 11) gives the exact lengths from the sequencer constants, 107 cycles for an update, 114 for a weight job and 222 for the longest slot against 256. A project test outside the locked files measures them over the workload at D = 16 and fails over those bounds.
     - ``make slot-bound`` at both periods, seen to fail by ``make slot-bound-check`` on copies with ``UPDATE_DONE`` or ``JOB_DONE`` one larger, sign-off goal on update cycles times lanes
   * - G3
     - serious
     - At 0.800 ns a ``pclk`` cycle is exactly five ``clk_core`` cycles, so a simulation never moves the phase between the clocks. The minimum reset lengths, the release order of the resets and the handshake edges of the specification had been derived at 1.1 GHz.
     - Specification section 9 derives each of them again at 0.800 ns (59 of 64 ``clk_core`` cycles and 12.8 of 16 ``pclk`` cycles, ``rst_core_n`` released 51.2 ns after the pins fall and ``presetn`` 64 ns after). The reset and crossing runs of the testbench run at 0.800 ns over a sweep of ``pclk`` phases.
     - bench ``reset_core``, ``reset_apb``, ``reset_both`` and ``commits`` at 0.800 ns over the phase sweep (``make grade-sweeps``), the derivation of specification section 9, and the grade's sign-off at 0.795 ns, where the phase moves 25 ps a ``pclk`` cycle and every run of the testbench passes (testbench document, section 9.7)
   * - G4
     - minor
     - The register-to-register budget took 70 ps of clock-to-output and 17 ps of setup. Scan flops at a realistic clock slew and load take 78 to 103 ps and 25 to 37 ps, and the unshared clock path costs 10 to 25 ps of OCV, so about 560 to 590 ps of raw logic remain at 0.800 ns, not 620.
     - The budget is corrected in the timing constraints (section 3) at both periods, and the failing paths of the start report were sorted by it into those left to sizing and Vt and those that need an RTL cut.
     - start report at 0.800 ns (run grade-start), sorted by that budget
   * - G5
     - minor
     - Gates placed beside their registers caused the skew of release 1.3, 41.8 ps at SS. A gate and a buffer track differently across corners, so 30 ps at SS need not hold at FF.
     - The layout places a clock gate as the last stage of every ``clk_core`` leaf. Ungated flops sit behind always-enabled gates of the cell of the synthesis gates, and gates with spread or many registers are copied by placement region (``flow/leaf_gates.tcl``).
     - ``make check-clocks`` at SS, TT and FF beside release 1.3.1 (41.8, 34.9 and 31.2 ps of skew)

5.3 Checked and found sound
---------------------------

The widths and sign extension of every new partial product and sum were
worked through against the release 1.3.1 forms. In the lane the top 6-bit
piece of ``b`` is signed and gives a 30-bit product, the three others are
extended by a zero bit and give 31-bit products with one spare sign bit, and
each term reaches the 48-bit sum sign-extended at its offset of 18, 12, 6 or
0 bits. In the reciprocal the pieces give 25, 24 and 24 bits in the first
multiplier of a step and 25 bits each in the second, and the sums of 37 and
36 bits take them zero-extended. Run grade-compare-1 found no difference
over 1,998,034 cycles with 1,749,905 lane operations, extreme operands and
core resets, and over every normalized divisor of the reciprocal followed by
random values. The same simulation reported differences on a lane copy with
its lowest piece zero-extended and on a reciprocal copy with one bit of a
low piece inverted. The change adds 482 registers (408 in the lanes and 74
in the reciprocal), as runs grade-synth-1 and grade-synth-2 count (12,262
against 11,780), and those runs give the SLVT shares of the start report
(10.3% and 16.0%).

The lane still puts a result in its sum register 4 cycles and in its round
register 6 cycles after the operation, and the reciprocal still takes
15 cycles, so the sequencer constants and the lengths of specification
section 11 hold, which the sign-off testbench on the new RTL at 0.909 ns
confirms (update cycles 107, latency 25 to 25, all twelve runs passing).
The beam path is untouched. The budgets of the timing constraints
(sections 3 and 4) at both periods, the reset sums, release times and
handshake edges of specification section 9 at 0.800 ns, the bounds of the
crossings, the 40 ps window of the port registers at 800 ps and the shift
mode bounds were recomputed and need no change. The start report's unit
counts follow from its endpoint list, and the bit slices exclude the new
piece registers as they excluded the halves.

6. Release 1.5 and 1.6 review
=============================

Release 1.5 builds the block of release 1.4.1 again with spare-cell
clusters and with nets kept by name in synthesis, and release 1.6 is to add
the sticky flag ``LATE_SWAP`` (flag bit 4, ``STATUS`` bit 12, ``IRQ_MASK``
bit 4) as ECO 2, in the metal layers of the routed release 1.5 database. The
plan of both releases was reviewed before the work began, which gave S1 to
S5. The spare cells as built were then reviewed against the requirements,
the specification and the interface document, together with the plan of
ECO 2, which gave R1 to R9 of this section. That review read the spare
stage and its settings, the kept-net list and the keep step of synthesis,
scan stitching, the spare rule of the scan flush, the spare report, the
layout document (section 13) and the specification (section 13). It also
read a layout built from the present synthesis and flow inputs, in which the
spare flops' clock pins are tied (commit ``75c53f7``), called the tied
layout below.

The runs of the review are listed in the following table. Runs
spares-review-3 and spares-review-5 used scripts that were not kept.

=================  ==================================================  ==================================
Run                What was run                                        Result
=================  ==================================================  ==================================
spares-review-1    ``make check-floorplan`` on the final DEF of the    ``scan_chains`` failed (12262 of
                   tied layout                                         12356 scan flops on chains), every
                                                                       other rule passed, utilization
                                                                       54.5%
spares-review-2    the same on the ``gplace`` DEF of the tied layout   ``scan_chains`` failed the same
                                                                       way, 54.3% projected
spares-review-3    timing of the tied layout at SS with its own        arrivals and slacks of section
                   extraction, ``clk_core`` at 800 ps, through the     6.3
                   kept nets that ECO 2 taps
spares-review-4    a gate mapping of ECO 2 onto the cells of the       equal in all 32,256 cases of the
                   clusters (table below), compared with the next      north band and all 16 of the
                   state of the patched registers and the new read     weight controller
                   bits over every input case
spares-review-5    netlist, DEF and extraction of the tied layout:     figures of section 6.3
                   kept names, spare sites, tie loads, distances and
                   clock leaves, with the pin capacitance and leakage
                   of the cluster's cells from the Liberty
spares-review-6    sign-off's ``electrical`` and ``constrained``       both passed (13 and 19 items)
                   checks, 1.25 GHz configuration, on the tied layout
spares-review-7    ``flow/check_vt.py`` on the tied layout's netlist   SLVT 13.2% of 67,947 cells
spares-review-8    the equivalence check of ``make equiv`` on the      equivalent
                   ``gplace`` netlist of the tied layout
spares-review-9    the same check on the final netlist of the tied     inconclusive after 832 s, with
                   layout                                              9,921 registers unpaired around
                                                                       the register-file clock gates.
                                                                       The cause was not looked into
=================  ==================================================  ==================================

6.1 Findings of the review
--------------------------

The findings of the review are listed in the following table. Fixes of
R1 to R7 and R9 need changes of the flow, the checks, the Makefile or the
ECO 2 plan, which the review did not make. The review corrected the layout
document for R8. No finding needs a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The ``scan_chains`` rule of the floorplan check counts every scan flop, the 94 spare flops included, and fails on the tied layout with ``12262 of 12356 scan flops on chains``, on the ``gplace`` DEF as on the final one (spares-review-1 and spares-review-2). ``make ci-flow`` and the ``check-floorplan-final`` step of ``make signoff`` therefore fail on release 1.5.
     - The rule leaves out the flops named ``spare_*``, as scan stitching and the scan flush already do. Change of ``flow/check_floorplan.tcl``, due with its spare and kept-net rules.
     - ``make check-floorplan`` on the ``gplace`` and final DEF of release 1.5
   * - R2
     - medium
     - ``layout-identity`` compares a build with the hashes of release 1.4 (``runs/layout_identity_release-1.4.txt``). Release 1.5 changes synthesis and the layout, and the tied layout's synthesized netlist and final DEF hash to ``34f77388`` and ``0bebc28f`` against ``bd9518e1`` and ``8acd7395``, so ``make signoff`` fails on release 1.5 as it would have on release 1.4 (H3).
     - The first clean build of release 1.5 records its own hashes, which ``LAYOUT_REFERENCE`` then names. Until then the target stays out of ``SIGNOFF_CHECKS``. Change of the Makefile.
     - ``make signoff`` of release 1.5, and of release 1.6, which rebuilds the release 1.5 database
   * - R3
     - medium
     - Three checks find spares by name. The scan flush fails a spare flop that is on a chain or has an input off a tie-low net, the spare rules due in the floorplan check compare every spare with the plan of the stage, and sign-off's crossing list names the held status word as ``u_cdc.status_word_c``. ECO 2 puts four spare flops on chains, takes about 28 gates off their tie nets and holds the new status bit in a flop named ``spare_*``, so all three fail on the ECO layout.
     - The ECO writes the list of the spares it uses. The scan flush and the floorplan check take that list and judge those cells as logic (a used flop must be on a chain of its clock), and the ECO's sign-off configuration names the new held bit in a qualified crossing. The patch adds the new bit above bit 396 of the status word and the mirror, so every release register keeps its name. Changes of the checks and configuration in release 1.6.
     - ``make scan-flush``, the floorplan check and sign-off's ``crossings`` on the ECO layout of release 1.6
   * - R4
     - minor
     - Built from the kept nets and register pins alone, ECO 2 needs 28 gates (mapping below, spares-review-4) against the plan's 17 to 25. The north band needs 10 NOR2 against the 8 of four clusters. Both address compares come from ``apb_paddr[11:2]`` and share 8 gates, since ``IRQ_MASK`` (word 0x006) and ``STATUS`` (word 0x007) differ in ``apb_paddr[2]`` alone.
     - No change of the spares. The five clusters of the north band among the ``pclk`` registers (columns 1 to 5) hold 10 NOR2 and 5 OAI22, which serve as NOR2 with their second pair tied high, and the clusters of columns 2 to 5 in the row below are within 20 um. The ECO plan takes 28 gates as its estimate.
     - spares-review-4, and the ECO's equivalence with the patched RTL in release 1.6
   * - R5
     - minor
     - Three terms of ECO 2 have no kept name: the synchronized core reset (flag), the synchronized ``presetn`` (mask bit, mirror bit and irq term) and the mirror's clear, which loads the reset word while the ``pclk`` side sees the core in reset. A mirror bit built from ``u_cdc.status_arrive_p`` and ``presetn`` alone would keep ``LATE_SWAP`` through a core reset, so ``STATUS`` bit 12 and ``irq`` would stay high while ``CORE_RESET`` reads 1, against interface section 4.2.
     - The ECO takes the resets from the QN pins of ``u_core_rst.rst_n`` and ``u_apb_rst.rst_n``, whose names synthesis keeps, and gives the mirror bit the D gate of its neighbours (a NOR2 of the held bit and their clear net) and a leaf of their clock gates. Specification section 13.1 should name these sources.
     - the ECO's equivalence with the patched RTL and the patched bench's ``reset_core`` run with the flag set, release 1.6
   * - R6
     - minor
     - In the layout each ``apb_paddr[11:2]`` net runs only from its pin to an input buffer. A compare gate on the port net adds load at the pin, which changes the pin capacitance and the APB input arcs of the views that the top-level owner has read in.
     - The ECO taps the outputs of the ten input buffers, as ECO 1 did, and the port names serve to find them.
     - read-in check of the ECO's views, release 1.6
   * - R7
     - minor
     - ``runs/spares.txt`` comes from run layout-spares-1, whose spare clocks were open and whose tie nets had other names. It notes 94 open inputs and 846 cells whose plan net the netlist lacks, and still passes, because ``flow/spares_report.py`` fails only on a place, master or orientation. Its north-band rule counts any cluster within 10 um of any ``pclk`` register and finds 12, some of them in grid rows 2 to 4 beside the steering registers, which reach down to y = 48.6 um. It would pass with no cluster in the top row.
     - The report fails on an open spare input and on a tie net that differs from the plan, judges the north band on the top grid row, and is generated again on the final layout of release 1.5. Change of the report script.
     - ``make spares-report`` on the final layout of release 1.5
   * - R8
     - minor
     - The layout document (section 13.5) held a placeholder for the utilization of release 1.5, and section 13.3 gave the tie-net wire of the first layout (0.9 fF), whose clock pins were open.
     - Corrected by the review. Section 13.5 gives 54.5% on the tied layout (spares-review-1), and section 13.3 at most 1.05 fF of wire on a tie net of the tied layout (spares-review-5).
     - floorplan check and sign-off's ``electrical`` check on release 1.5
   * - R9
     - minor
     - A late edge can fall in the sample before a tick only at D = 16. The countdown is armed at a tick and a late edge falls on samples 1 to 15 after it, so the sample before the next tick holds one only when ticks are 16 samples apart. The planned run with a late edge in the sample before the ``CLEAR``'s tick cannot be driven at any other D.
     - The patched bench runs the late edge before and after the ``CLEAR``'s tick at D = 16 and measures the delay from ``CLEAR`` to ``irq`` low at D = 256.
     - those runs of the ECO's patched bench, release 1.6

The weight controller's place holds the flag, from the kept ``late_now``
and ``u_sched.clear_q``, and the held status bit. The north band holds the
two compares, the mask and mirror bits, the irq term and the two read bits,
from the address bits, ``u_apb_regs.write_ok``, ``apb_pwdata[4]``,
``u_apb_regs.read_value[4]`` and ``[12]`` and the irq register's present D
net. The mapping of spares-review-4 is given in the following table, by
place and cell kind.

=================  =========  ====  =====  ===  ====  =====
Place              Registers  NOR2  NAND2  INV  AO22  Gates
=================  =========  ====  =====  ===  ====  =====
Weight controller  2          1     1      2    1     5
North band         2          10    5      4    4     23
Total              4          11    6      6    5     28
=================  =========  ====  =====  ===  ====  =====

The findings that concern release 1.5 were dealt with after the review, as
the following table gives. The others wait for release 1.6.

=====  ====================================================================
Id     Disposition in release 1.5
=====  ====================================================================
R1     fixed: ``scan_chains`` leaves the spare flops out and the spare
       rules check them (``c8bfed7``); the check passes on both DEFs of
       run layout-spares-3
R2     fixed: ``LAYOUT_REFERENCE`` names the hashes of run layout-spares-3
       (``be6f66b``), and release 1.4's record stays beside them
R7     fixed in part: the north band counts only clusters of grid row 5
       (``d51b72a``, 5 clusters), and the report was generated again on
       the tied layout. Open and mistied spare inputs are failed by the
       floorplan check's ``spare_ties`` rule, not by the report
R8     corrected by the review
=====  ====================================================================

6.2 Findings against the plan
-----------------------------

The findings against the plan of releases 1.5 and 1.6 are listed in the
following table. The plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - ECO 2 was to map the difference between the routed release 1.5 netlist and a new synthesis of the patched RTL. The two share only register names, while most of what ECO 2 taps is combinational (late-edge term, ``CLEAR`` pulse, status select, ``IRQ_MASK`` write enable, read selects) and is merged and renamed by synthesis. An address compare rebuilt from registers alone takes about nine gates.
     - Release 1.5 keeps by name, through a synthesis attribute and with no RTL change, the APB decode, the flag set terms, the ``CLEAR`` pulse and the status channel's selects (specification section 13.1). The ECO script is written from the RTL patch against those names, the comparison by register is a cross-check, and equivalence with the patched RTL is the proof.
     - the floorplan check's kept-net rule, seen to fail on a copy without a kept net (``make check-floorplan-broken``), and the ECO's equivalence with the patched RTL in release 1.6. Spares-review-5 found every kept name in the tied layout
   * - S2
     - minor
     - 48 clusters of 2.2 um2 would raise utilization from 54.2% to about 54.7%, and the plan stated no band.
     - The clock gate leaves the cluster (S5), which gives about 94 um2 and 54.6%. The floorplan check holds the final layout to 54% +- 3 points.
     - the floorplan check's utilization on the final layouts of release 1.5 and 1.6. The tied layout measures 54.5% (spares-review-1)
   * - S3
     - minor
     - With every input of a cluster (38 or 39 pins) on one tie-low cell, which repair may not buffer, a cluster could exceed the tie cell's load limit.
     - Two tie-low cells a cluster, with 20 and 19 inputs (10.9 and 9.3 fF at SS, and at most 1.05 fF of wire in the tied layout), against the 46 fF limit of the library's x1 outputs.
     - sign-off's ``electrical`` check on release 1.5, which passed on the tied layout (spares-review-6)
   * - S4
     - minor
     - A ``CLEAR`` takes effect at a tick and a late edge falls strictly between a tick and the sixteenth sample after it, so a late edge in the cycle of a ``CLEAR`` cannot be driven at D of 16 or more. ``irq`` also stays high after a ``CLEAR`` until the next tick and the mirror's refresh, 4,096 cycles or more at D = 256.
     - The specification of release 1.6 shows that the two never meet in one cycle and which side of the tick keeps the flag. The patched bench puts a late edge in the sample before and in the sample after the ``CLEAR``'s tick (at D = 16, R9) and measures the delay from ``CLEAR`` to ``irq`` low at D = 256 against the specification.
     - those runs of the ECO's patched bench, release 1.6
   * - S5
     - minor
     - A spare clock gate fed from a leaf net puts its registers behind two gates, 40 to 60 ps late at SS, which with 30 ps of design skew gives 70 to 90 ps against the limit of 80 ps. Fed from above the leaf gates, it is a stage of another kind than the tree's own.
     - The cluster holds no clock gate. A register of a change takes the gated leaf of a register with the same enable, or an AO22 hold on an always-enabled leaf.
     - ``make check-clocks`` at every corner on the ECO layout of release 1.6

S2 and S3 are covered on the tied layout now and are judged again on the
release build. The kept-net rule of S1 and its broken copy
(``make check-floorplan-broken``) are not yet part of the project, and
their runs are still to be recorded. The proof of S1 and the runs of S4
and S5 wait for release 1.6.

6.3 Checked and found sound
---------------------------

All 42 kept nets and the ten word-address ports are present by name in the
tied layout's netlist, and the kept list's cost in that build's synthesis
reports (57,755 cells, 9,358.5 um2, +3 ps estimated) is the one given in
specification section 13.1. Every one of the 893 spare cells is FIXED on a
row site with the row's orientation, and the five north-band clusters of
columns 1 to 5 lie within 3.2 um of a ``pclk`` register. The 47 clusters
leak about 0.3 uW at TT by the Liberty's state-averaged figures, well under
the 0.05 mW of the plan.
Sign-off's ``constrained`` check counts no spare flop as a register without
a clock (spares-review-6), a sign-off run limited to the ``structure`` check
passed on the tied layout at both grades, and the scan flush of commit
``407f1dd`` passed on it with 12,262 flops on 8 chains and 94 spare flops
off them. The equivalence of the ``gplace`` netlist (spares-review-8) shows
that the spares are unconnected.

ECO 2 stays within the north of the die, between x = 50 and 115 um and
y = 88 and 119 um. Each register that it changes, and each neighbour whose
structure it copies, lies within 10 um of a cluster: ``irq`` 6.5 um from ``spare_4_5``, ``irq_mask`` and
``status_mirror_p[7:4]`` 1.1 to 5.7 um from ``spare_3_5`` and ``spare_4_5``,
the swap countdown 2.0 to 4.9 um from ``spare_5_4`` and the flags
``flag_q0`` and ``flag_q1`` 6.5 and 4.7 um from ``spare_5_5``. Clusters 2 to
5 of the two top grid rows hold 16 flops and 16 each of NAND2, NOR2, INV
and AO22. Leaves of the status word's clock gates, whose enable is
``u_cdc.status_send_c``, and of the mirror's clock gates lie within 2.4 to
12.9 um of those clusters, so the held and mirror bits get a leaf whose gate
opens exactly when they load. The flag takes an always-enabled
``clk_core`` leaf, as ``flag_q0`` does, and the mask bit an ungated
``pclk`` leaf, as ``irq_mask[3:0]`` do. The new bit crosses only
inside the held status word, and the bound on every path from ``clk_core``
to ``pclk`` covers it without a new constraint. A core reset alone clears
the flag, and the held bit has no reset, like the word. ``presetn`` alone
clears the mask and mirror bits and not the flag. In scan shift the gated
leaves open on ``scan_en``, and each new register joins a chain of its own
clock.

In spares-review-3 ``late_now`` arrives at 452.7 ps at SS, and the D of
``flag_q0`` is required at 968.1 ps, which leaves about 515 ps at 800 ps
and 510 ps at 795 ps for the three gates of the new flag's set term. The
``pclk`` paths through ``u_apb_regs.read_value[12]`` and
``u_apb_regs.write_ok`` keep 1,090.7 and 1,262.9 ps of slack, so the AO22
added to a read bit and the compares built from the port buffers fit the
4 ns period. The four new sinks join leaves of 13 sinks or fewer, against a
skew of 34.7 ps at SS in the flow's own figure for the tied layout. The
SLVT share is 13.2% against the limit of 28% (spares-review-7).
