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
power plans, and the design's own hazards. Every finding below was fixed in
the specification before the RTL was written. The last column names the test
or run that covers the finding. The model tests are in ``model/tests`` and the
testbench runs are listed in the test plan (testbench document, section 2).

2. Findings
===========

The findings are listed in the following table.

=====  ========  ==============================================  ==============================================  ==================================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================
R1     serious   Phase E computed all 64 elements, so            Upper triangle only (36 products), mirrored     model test ``test_r1``, bench
                 ``(i, j)`` and ``(j, i)`` were rounded apart.   with conjugation, ``Q(M_ii) = 0``. Each bank    ``workload`` (over 300 updates at
                 The anti-Hermitian error grows by 1/lambda per  still takes 32 writes.                          m = 4)
                 update until the nulls are lost.
R2     serious   Weights swapped when their last write ended,    Weights of the slot at sample T swap at the     bench ``swap_edges`` at 16- and
                 in cycles, so an edge 14 or 15 samples after    first edge at or after sample T + 16. Earlier   18-cycle spacing
                 a tick gave different beams at 16- and          edges count as late swaps.
                 18-cycle spacing.
R3     serious   The inverse SRAMs were never initialized, a     The inverse is invalid until the first reseed.  bench ``reseed``, gate-level runs
                 reseed before any window closed used a load of  ``LOAD_MIN`` has a nonzero reset value. The     from random starts
                 0, and a zero steering vector gave q = 0, all   update skips at ``d < 2^11`` and a beam with
                 reaching 1/0.                                   ``q <= 0`` gets zero weights, each with a
                                                                 sticky flag, so the reciprocal never sees 0.
R4     serious   Gated flops kept their power-up state through   Every clock gate is forced open while its       bench ``reset_both``, gate-level
                 reset because the gates opened only for jobs.   domain's reset is asserted.                     runs from random starts
R5     serious   A core reset between the two synchronizer       Registers that hold data across a handshake     bench ``reset_core``
                 edges of a window-read acknowledge cleared the  have no reset.
                 word, and APB completed with a zero word.
R6     serious   LANES = 3 adds no throughput and LANES = 1      LANES is 2. Trial synthesis counts both.        synthesis record, ``workload``
                 cannot fit an update and a weight job in one                                                    figure ``update_cycles``
                 256-cycle tick period.
R7     serious   The outline sized from the synthesized area     The core is sized from the projected final      floorplan check on the placed and
                 would end near 60% utilization after scan,      area over 0.54 and fixed at RTL freeze.         final layouts
                 taps, clock tree and repair.
R8     minor     A stored shared exponent falls by about 0.09    No absolute exponent. ``M`` and ``s`` are       model test ``test_r8`` and the
                 bit per update at m = 4 and would wrap.         renormalized together through the pending       long model run
                                                                 shift ``p``.
R9     minor     A command crossing from pclk could land in      Each command's tick index is reported. Bench    bench ``commits``
                 either of two slots.                            runs keep commands away from ticks.
R10    minor     A beam-path stage added after freeze would      The stage is always present. Latency is 25.     ``workload`` latency figures
                 move the fixed latency.
R11    minor     Straps chosen from cell current alone can miss  Straps of both nets cross every macro stripe,   sign-off grid and ir checks
                 macro M4 stripes, and a single-cut stack drops  with multi-cut via stacks.
                 about 13 mV at 3 mA.
R12    minor     At N x D below about 176 a readout mixes two    Each word returns with the window's sequence    bench ``window``
                 windows.                                        number.
C1     serious   After a silent period at m = 4 the forgetting   ``s`` is floored at 2^16, which is 2^-8 of      model test ``test_silent``, bench
                 scalar shrinks by 2^32, and a returning signal  the largest mantissa, and an update with         ``silent``
                 drives ``P_11`` to zero or below, so the        ``d < 2^11`` is skipped with a sticky flag. A
                 inverse never recovers.                         first floor of 2^12 still failed in 5 of 10
                                                                 model seeds.
C2     serious   ``presetn`` during a pending commit cleared     The commit and command payloads are held in     bench ``reset_apb``
                 the payload while ``clk_core`` could still      registers without reset. ``clk_core`` takes a
                 load it, mixing old and reset values.           seen request whole, an unseen one is dropped.
C3     serious   A window read waited on a clock gate that only  The SRAM clocks and the window read port are     bench ``window`` (read with the
                 ticks open, so with the stream stopped APB      on the ungated clock.                           stream stopped)
                 hung.
C4     minor     A reseed on the window-closing tick could use   A reseed uses the trace of the last window      model test ``test_reseed_trace``,
                 the old trace, a partial sum or the new one.    closed before its tick (slot step 4 follows     bench ``reseed``
                                                                 step 2).
N1     serious   With 18-bit mantissas the interferer's          One LSB of diagonal leakage is added to         model test
                 eigenvalue of ``M`` is about 10 LSB at 31 dB    ``I(N_ii)`` in each update, and the Q part of   ``test_null_depth_strong_
                 INR, so rounding drove the inverse indefinite   ``N_ij`` saturates symmetrically so that its    interferer``, long model run
                 in 5 of 5 model seeds at m = 4 (found by the    conjugate fits 18 bits.
                 reference model).
=====  ========  ==============================================  ==============================================  ==================================

3. Checked and found sound
==========================

SRAM port use in every phase, covariance headroom over 4,096 snapshots (2^30
below 2^31), the update and the weight job within one 256-cycle tick period,
the beam latency within 28 cycles, the SRAM path timing, the port budgets,
the pin counts per edge and the facing orientation of the inverse banks were
worked through and need no change.
