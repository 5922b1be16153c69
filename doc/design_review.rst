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
reference model, and its fix went into the specification and the RTL. The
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
