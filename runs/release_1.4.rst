..  ==========================================================================
..  release_1.4.rst    Run record of release 1.4
..  ==========================================================================

=====================================
Run record: release 1.4
=====================================

1. Change
=========

Release 1.4 closes the block at a ``clk_core`` period of 0.800 ns (1.25 GHz)
at SS, on the die, pins, macros, grid and bit slices of release 1.3.1. One
layout, one GDS and one abstract serve both grades, and one ``make
signoff`` signs that layout off at 0.909 ns (``signoff/libourne_bf.toml``)
and at 0.800 ns (``signoff/libourne_bf_1g25.toml``). The function at the
ports is unchanged cycle for cycle, and the testbench and its cases are
those of release 1.3.1.

The changes, each with the report that called for it, are these.

* RTL: the multiplier stages of the two lanes and of the reciprocal's Newton
  steps take 6-bit pieces of their second operand in place of 12-bit
  halves, and the sums behind them add the extra terms. Every latency is
  unchanged (section 2).
* Constraints: both SDC files take the ``clk_core`` period from
  ``CORE_PERIOD_PS``, 909 ps by default. Synthesis and the layout run at
  800 ps, and each sign-off configuration sets the period of its grade.
* Synthesis: all three Vt flavours, and a late cell derate 5% over the
  layout's as room for what layout loses (section 3.2).
* Placement: setup is repaired on ideal clocks before the tree is built
  (section 3.3).
* Clock tree: a clock gate is the last stage of every ``clk_core`` leaf,
  gates with many or spread registers are copied by region, ungated flops
  sit behind always-enabled gates, and a buffer beside each clock pin drives
  the net to the root buffer (section 3.4).

2. Start report
===============

Run grade-start timed the routed layout of release 1.3.1 at 0.800 ns as it
stands (``runs/grade_1g25_start.rst``). It missed by 84.8 ps at 1,164
endpoints in nine units. Sorted by the budget of about 560 to 590 ps of raw
logic, some 16 cells at SS (timing constraints, section 3), only the lane
multiplier's first stage (17 to 22 logic cells, 251 endpoints over 16 cells
with its second stage) and the reciprocal's Newton multiplier stages (18
endpoints over 16 cells) needed a cut. The update and weight sequencers,
the covariance MAC, the beam MAC, the ingress and the scheduler failed with
16 cells or fewer and were left to synthesis, Vt and placement. The beam
MAC's multiplier stages failed by 17.6 ps at most in 10 and 11 cells, so
the beam path keeps its pipeline and its 25 cycles.

The cut narrows the pieces of each multiplier stage rather than adding a
stage. The lane computes ``a`` times four 6-bit pieces of ``b`` and sums
four terms in stage 2, and each Newton multiplier computes three pieces and
sums three terms. The schedule, the update of 107 cycles, the weight job of
114 cycles and the slot of 222 cycles at D = 16 are therefore those of
release 1.3.1 (specification, section 11). On the final layout the endpoint
report at 0.800 ns (``runs/grade_1g25_g7_units.rst``) finds no failing
endpoint. The lanes keep +36.6 ps and +44.7 ps, and their first stages are
not among the worst paths.

3. Layout runs
==============

3.1 Runs
--------

Each run below took the layout from synthesis to the ECO stage with the
scripts of its time (``make eco check-clocks``, eight threads). The flow's
own figures after extraction, setup at SS and hold at FF, are given in the
following table.

========  =============================================  ===========  =========  ======================
Run       Change against the run before                  Setup (ps)   Hold (ps)  Skew SS/TT/FF (ps)
========  =============================================  ===========  =========  ======================
grade-g1  three Vt flavours at 800 ps, always-enabled    +0.3         +5.9       35.8 / 25.6 / 22.1
          gates for ungated flops, gates copied by the
          tree builder
grade-g2  gates copied by region, setup repair at        -31.2        +7.6       23.1 / 19.6 / 17.3
          placement
grade-g3  late derate of 1.10 in synthesis, SLVT in      +21.7        +9.3       31.8 / 24.3 / 21.1
          repair
grade-g4  copies named without a dollar sign             +21.7        +9.3       31.8 / 24.3 / 21.1
grade-g5  root buffer moved beside the ``clk_core`` pin  +24.8        +9.5       42.1 / 36.0 / 33.4
grade-g6  as grade-g5, the tree evened out again         +25.8        +10.0      42.9 / 36.3 / 33.0
grade-g7  buffer beside each clock pin, root buffer as   +35.5        +9.4       31.5 / 24.3 / 21.3
          built
========  =============================================  ===========  =========  ======================

Skew is from ``make check-clocks``. Runs grade-g5 and grade-g6 were
dropped, and grade-g7 is the release layout. A clean ``make signoff`` rebuilt it byte for byte (run
release-1.4, ``make layout-identity``).

3.2 Synthesis
-------------

With the two flavours of release 1.3.1, synthesis of the cut RTL at 800 ps
missed by 90 ps by its own estimate. With all three it met, with 10.3% SLVT
cells. In run grade-g2 the lanes' first stages then failed by 31.2 ps after
routing, because synthesis had spent its margin on area: the estimate held
exactly, and the gates at the leaves (section 3.4) cost the lanes about
10 ps of reconvergence credit. A late derate of 1.10 in synthesis, 5% over
the layout's, gave 57,478 cells against 56,959 and closed the lanes in run
grade-g3.

3.3 Placement
-------------

The plan asks for placed timing within 5% of 800 ps before the tree is
built. Run grade-g1 placed at -48.5 ps on ideal clocks, over the 40 ps
that 5% allows, on the lanes' accumulators and the beam MAC. From run
grade-g2 on, ``flow/3_place.tcl`` repairs setup after the slices are
placed, and the placed worst slack is 0.0 ps.

3.4 Clock tree
--------------

Release 1.3 had two causes of skew: gated leaves passed a gate where
ungated ones passed a buffer, and 48 synthesis gates served registers
spread over the die through trees of their own. ``flow/leaf_gates.tcl``
now copies every gate with more than 12 sinks or a span over 20 um by
region, 1,018 copies of 171 gates, and puts the 1,353 ungated flops behind
153 always-enabled gates. Every ``clk_core`` sink passes four buffers and
one gate, whatever the kind of its gate (``runs/clock_gates.rst``, run
gates-1.4). Skew at SS, TT and FF fell from 41.8, 34.9 and 31.2 ps to
31.5, 24.3 and 21.3 ps.

Grade-g4 was the first layout to pass sign-off timing at both periods, but
its read-in failed: the tree builder placed the root buffer 77 um from the
``clk_core`` pin, and the views, which carry that port net as one lumped
13.7 fF load, read the clock up to 3.9 ps later than the block (runs
readin-11 and readin-1g25-1, limit 3.0 ps). Moving the root buffer to the
pin unbalanced the tree (grade-g5 and grade-g6). A buffer beside each pin
that drives the net to the root buffer, common to every sink, kept the
tree as built and passed the read-in at both grades within 0.2 ps
(readin-13 and readin-1g25-3).

4. Figures
==========

The figures of release 1.3.1 (run release-1.3.1) and of release 1.4 (run
release-1.4) are given in the following table. The figures at 0.800 ns of
release 1.3.1 are those of run grade-start.

=====================================  ================  ==================  ==================
Figure                                 release 1.3.1     release 1.4,        release 1.4,
                                                         0.909 ns            0.800 ns
=====================================  ================  ==================  ==================
Setup slack, worst (SS)                +32.0 ps          +152.8 ps           +43.8 ps
Setup slack at 0.800 ns, flow timing   -84.8 ps          \-                  +35.5 ps
Hold slack, worst (FF)                 +7.9 ps           +8.9 ps             +8.9 ps
``clk_core`` skew SS / TT / FF         41.8 / 34.9 /     31.5 / 24.3 /       same layout
                                       31.2 ps           21.3 ps
``clk_core`` insertion SS              246.8 ps          251.6 ps            same layout
Cells after synthesis                  55,069            57,478              same layout
Registers                              11,780            12,262              same layout
Cells placed                           64,284            67,131              same layout
Cell area                              10,135 um2        10,649 um2          same layout
Utilization                            51.8%             54.2%               same layout
SLVT share of cells                    0.0%              15.0%               same layout
Wire length                            563,068 um        557,280 um          same layout
Power at the workload                  33.99 mW          37.89 mW            41.45 mW
Limit on power (goal)                  40.0 mW           40.0 mW             45.0 mW
=====================================  ================  ==================  ==================

Power grew at 1.1 GHz by 3.9 mW, of which the new registers of the lanes and
the reciprocal, the gates at the leaves and the SLVT cells take their share
(``runs/power.rst``). At 1.25 GHz the dynamic part scales with the clock,
and leakage stays at 0.82 mW.

5. Worst paths at 0.800 ns
==========================

The worst setup paths of sign-off at 0.800 ns and SS
(``runs/libourne_bf_1g25_worst_paths_release-1.4.txt``) are given in the following
table.

========  =============================  ===================================  =======  ============
Slack     Start                          End                                  Cells    Data path
========  =============================  ===================================  =======  ============
+43.8 ps  ``u_cov_acc.qq_digits[0]``     ``u_cov_acc.qq_sum[14]``             11       707.6 ps
+45.2 ps  ``u_recip.step_result[14]``    ``g_step[1].partial_1_high[18]``     19       676.5 ps
+45.5 ps  ``u_lane1.accumulate_im[16]``  ``u_lane1.accumulate_im[32]``        16       634.6 ps
========  =============================  ===================================  =======  ============

The covariance MAC's digit sum is a chain of six full adders, the
reciprocal's path is its first Newton multiplier from the first step's
result, and the lane's is its one-cycle accumulator.

6. Verification of the grade
============================

The testbench of release 1.3.1 is locked in this release. At 0.909 ns every
run passes. At 0.800 ns eleven of its twelve runs pass, and ``commits``
fails on one check of its own: its handshake sweep counts the ``clk_core``
phases that its requests meet and wants five of eight, while at 0.800 ns and
4.000 ns a ``pclk`` cycle is exactly five ``clk_core`` cycles and every
request meets the same phase. Every other check of the run passes. The
phase sweep of ``make grade-sweeps`` runs ``reset_core``, ``reset_apb``,
``reset_both`` and ``commits`` at 0.800 ns over 43 ``pclk`` phases, and
its ``commits`` runs meet all eight phases together (test plan, section 9).
Three ways were tried to run ``commits`` at 0.800 ns: at its own phase in
the simulator, at each of the 43 phases of the sweep, and in Verilator
built from the sign-off's command line. It failed the same way in each.

The same run ends the grade's gate-level simulation, coverage and mutation
checks, which need every run to pass. In run release-1.4 the grade's
sign-off therefore ended SIGNOFF FAIL on ``gatesim``, ``coverage`` and
``mutants``, and on two figures missing from ``runs/signoff.csv``. The
figures were recorded (run record-1.4-1g25-b) and the four items stand as
pending rows of the grade (``tb/pending``), next to the ``bench`` row. The
checks that these rows leave out at 0.800 ns run on the same RTL and
netlists at 0.909 ns, where they pass.

Further checks of the grade, each in the test plan:

* ``make slot-bound`` measures the update (107 cycles), the weight job (114)
  and the slot (222) of the workload at D = 16 at both periods against the
  bounds of specification section 11.4, and ``make slot-bound-check`` fails
  it on copies with one drain cycle too many (section 9.3).
* ``make prove-grade`` proves the rebalanced lane and reciprocal equal to
  their release 1.3.1 forms at the unit boundary, cycle for cycle, and
  ``make prove-grade-check`` ends in counterexamples on six broken copies
  (section 9.6).
* The survivor proofs of release 1.3.1 were moved onto the new text, and
  ``make ci-formal`` passes (section 4.7). The default mutation draw and the
  draws with seeds 2 and 3 on the release 1.4 RTL passed the bars, with no
  new survivor (section 4.8).
* ``make equiv-release`` proves the synthesized netlist equal to that of
  release 1.3.1 register by register, but for the stage registers of
  ``tools/equiv/release_1.3.1.txt`` (run equiv-1.3.1).
* Coverage, gate-level simulation, the scan flush and both four-state
  checks passed on the new RTL and netlists in run release-1.4 (1.1 GHz
  configuration and project checks).

7. DRC and power
================

The default draw of release-1.4 and eight more draws on the release 1.4
layout (runs drc-1.4-s2 to drc-1.4-s91, ``--only drc --seed N``) all passed
and checked 188 of the die's 216 windows (``runs/drc_release-1.4.txt``).
The 28 windows that no draw of this release checked are listed there with
what they hold. Twenty lie on the die's edges, ten of them in the east
column of taps and fillers with little or no signal wire. A scan of the
draws of seeds 0 to 160 on this layout, which starts each run and stops it
once its windows are written, found two windows in no draw: (17, 1) and
(17, 11), at the east edge, with taps and fillers and no signal wire. The
other 26 are drawn by 15 more seeds (136, 12, 160, 10, 74, 113, 11, 15, 18,
25, 44, 65, 106, 126 and 155), which were not run in this release; release
1.4.1 ran them, all passed, and 214 windows are checked
(``runs/release_1.4.1.rst``, section 5). The router's check covers the
whole die.

The power of release 1.4 by group, at both grades beside release 1.3.1,
was in ``runs/power.rst`` (runs power-1.4 and power-1.4-1g25), which
release 1.4.1 wrote again with the grade at 0.795 ns. At 1.1 GHz the
clock tree takes most of the 3.9 mW that the block gained, the gates at the
leaves above all, and the new registers and the SLVT leakage the rest. At
1.25 GHz the groups on ``clk_core`` draw 1.13 to 1.14 times their power at
1.1 GHz, against a clock ratio of 1.136. The static drop stays at 0.64%
(VDD) and 0.63% (VSS) at 1.1 GHz and 0.69% and 0.68% at 1.25 GHz.

8. Sign-off runs
================

The sign-off runs of release 1.4 are given in the following table.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
record-1.4,          ``3b7a01a``  ``signoff run --record`` with the checks that
record-1.4-1g25                   give the main figures, on the build of
                                  grade-g7, before the whole run
release-1.4          ``133ff41``  ``make signoff`` on a clean checkout, 89 min:
                                  every project check passed, the layout
                                  identity among them; 1.1 GHz SIGNOFF PASS
                                  with 29 checks; 1.25 GHz SIGNOFF FAIL on
                                  ``gatesim``, ``coverage``, ``mutants`` (the
                                  ``commits`` run) and ``record`` (two figures
                                  not recorded), ``bench`` open
record-1.4-1g25-b    ``67d7cea``  ``--record --only bench,goals`` at 0.800 ns:
                                  the two figures
release-check-1.4    ``a29ad83``  ``signoff run --release`` on the build of
                                  release-1.4: SIGNOFF PASS with 29 checks,
                                  marked a release run
release-1.4-grade    ``a29ad83``  ``signoff run signoff/libourne_bf_1g25.toml``
                                  on the build of release-1.4, with the
                                  pending rows: SIGNOFF OPEN with 25 checks
                                  passed, ``record`` among them, and
                                  ``bench``, ``coverage``, ``mutants`` and
                                  ``gatesim`` open
ci-1.4               ``be6756b``  ``make ci`` on a clean clone with an empty
                                  HOME: passed in 46 min
===================  ===========  ==============================================

Commit ``a29ad83`` adds the pending rows and the two recorded figures to
``133ff41``, besides documents, and changes no input of the layout. No
``--release`` run was made of the 1.25 GHz configuration, because the
release bars allow no open item.

9. Open and unchecked
=====================

* The 1.25 GHz grade is not signed off in release 1.4. Its sign-off ends
  OPEN at best, on the pending rows of section 6, and ``--release`` cannot
  pass it while any row is open. Release 1.4.1 signs the same layout off at
  the grade with ``clk_core`` at 0.795 ns (``runs/release_1.4.1.rst``).
* The phase sweeps run the RTL without cell delays, and no netlist was
  simulated at 0.800 ns beyond the sign-off's gate-level runs.
* The equivalence of the lanes' stage 1 with release 1.3.1 rests on the RTL
  proof of ``make prove-grade``, and ``make equiv-release`` cuts it.
* The open items of release 1.3.1 stay open: survivors s3-20, s4-105 (its
  proof still undecided) and s5-94, ``LOAD_SHIFT`` observed by no sweep, and
  the DRC windows that no draw reaches (section 7).
* Power rests on the typical register-file view and a run without cell
  delays.

.. image:: libourne_bf_floorplan.png
