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
E7 came from a review of ECO 1 (release 1.1) and are listed in section 4. The
last column names the test or run that covers the finding. The model tests are in ``model/tests`` and the
testbench runs are listed in the test plan (testbench document, section 2).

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
