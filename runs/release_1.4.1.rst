..  ==========================================================================
..  release_1.4.1.rst    Run record of release 1.4.1
..  ==========================================================================

=====================================
Run record: release 1.4.1
=====================================

1. Change
=========

Release 1.4.1 releases the layout of release 1.4 again and signs it off at
both speed grades. ``rtl/``, the floorplan, the stage scripts and every
input of the layout are those of release 1.4 (``133ff41``); the two SDC
files changed in a comment alone, and the layout identity check found the
rebuild equal to the release 1.4 layout.

* The configuration of the 1.25 GHz grade
  (``signoff/libourne_bf_1g25.toml`` with ``design_1g25.json``) times and
  simulates ``clk_core`` at 0.795 ns, 5 ps under the grade's period of
  0.800 ns (section 3). Its goals are unchanged: ``period_ns`` at most
  0.800 and power at most 45.0 mW.
* The five pending rows of the grade's ``commits`` run were removed, and
  ``tb/pending`` with them.
* ``make power-baseline`` reads the grade at 795 ps (``POWER_GRADES``).
* ``flow/drc_windows.py --earlier`` counts new DRC draws on top of an
  earlier record. 15 more draws were made on the layout (section 5).

The testbench and its cases are those of release 1.3.1, locked, and the
limits file is unchanged.

2. Runs
=======

The runs of release 1.4.1 are given in the following table.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
grade-period-1       ``a29ad83``  the testbench that run release-1.4-grade built,
                                  run by hand with ``+test=commits`` at eight
                                  periods from 0.800 to 0.780 ns (section 3)
grade-795-1          ``992a561``  ``--only bench,timing,power`` of the 1.25 GHz
                     and work     configuration at 0.795 ns on the build of
                     tree         release-1.4: every check passed, 10 in all
record-1.4.1-1g25    ``d970356``  ``--record --only timing,power,bench`` at
                                  0.795 ns on the same build: 13 figures
drc-1.4-s10 to       ``992a561``  15 more DRC draws on a copy of the layout of
drc-1.4-s160                      release-1.4: all passed (section 5)
release-1.4.1        ``1489766``  ``make signoff`` on a clean checkout,
                                  99 min: every project check passed, the
                                  layout identity among them; 1.1 GHz
                                  SIGNOFF PASS with 29 checks; 1.25 GHz
                                  SIGNOFF PASS with 29 checks at 0.795 ns
ci-1.4.1             ``1489766``  ``make ci`` on a clean clone with an empty
                                  HOME: passed in 49 min
ci-1.4.1-b           ``a388119``  the same: passed in 50 min; later commits
                                  change documents and excerpts only
release-check-       ``1489766``  ``signoff run --release`` of the 1.25 GHz
1.4.1-1g25                        configuration on the build of release-1.4.1:
                                  SIGNOFF PASS with 29 checks, marked a
                                  release run, 46 min
release-check-1.4.1  ``1489766``  ``signoff run --release`` of the 1.1 GHz
                                  configuration on the same build: SIGNOFF
                                  PASS with 29 checks, marked a release run,
                                  46 min
power-1.4.1,         ``1489766``  ``make power-baseline`` on the same build;
power-1.4.1-1g25                  its last step refused the notes' figures of
                                  0.800 ns, and ran again with the notes
                                  brought up to date (``runs/power.rst``)
===================  ===========  ==============================================

3. The grade's period in sign-off
=================================

At 0.800 ns a ``pclk`` cycle of 4.000 ns is exactly five ``clk_core``
cycles. In a simulation the two clocks then keep one phase for the whole
run, while in use they are asynchronous. The locked testbench's ``commits``
run sweeps its handshake requests over the ``clk_core`` phase and wants the
commit and the command requests each to meet at least five of eight phase
bins. At 0.800 ns every request meets the same bin, and the run failed on
that count alone in release 1.4 (runs release-1.4 and release-1.4-grade),
in the simulator at 43 ``pclk`` phases (run grade-sweeps-3) and in a
Verilator build of its own (testbench document, section 9.1).

Run grade-period-1 ran the sign-off's build of the testbench with
``+test=commits`` at the periods of the following table. At a period P the
phase moves by 4.000 - 5 P ns each ``pclk`` cycle.

=========  ===================  ===========================  =========
Period     Phase step each      Phase bins met, commit and   Verdict
(ns)       ``pclk`` cycle (ps)  command requests
=========  ===================  ===========================  =========
0.800      0                    1 and 1                      fail
0.799      5                    4 and 7                      fail
0.798      10                   8 and 6                      pass
0.797      15                   8 and 6                      pass
0.795      25                   8 and 8                      pass
0.790      50                   8 and 8                      pass
0.785      75                   8 and 8                      pass
0.780      100                  8 and 8                      pass
=========  ===================  ===========================  =========

0.795 ns is the longest period at which both channels meet all eight bins,
and it is the period of the grade's sign-off. Every figure that follows the
period is 5 ps tighter there than at 0.800 ns: the clock, the bounds of one
``clk_core`` period and the budget of a register-to-register path. Power
rises with the clock. The port budgets and hold do not depend on the
period. The hand-off views of the grade and their read-in stay at 0.800 ns
(``make handoff-1g25``, ``make readin-1g25``), as the integrator runs the
clock.

The phase-locked case of 0.800 ns stays covered by ``make grade-sweeps``
(43 ``pclk`` phases), whose ``commits`` runs stay listed misses on the
phase count alone, and by ``make grade-bench``.

4. Figures
==========

The figures of the 1.25 GHz grade at 0.795 ns (run release-1.4.1) beside
those at 0.800 ns (run release-1.4, same layout) are given in the following
table. The 1.1 GHz figures of release-1.4.1 equal those of release-1.4
(``README.md``).

=====================================  ==================  ==================
Figure                                 0.795 ns            0.800 ns
                                       (release-1.4.1)     (release-1.4)
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)   +38.8 / +171.6 /    +43.8 / +176.6 /
                                       +212.7              +217.7
Setup slack, shift, SS (ps)            +534.4              +539.4
Hold slack, SS / FF (ps)               +25.5 / +8.9        +25.5 / +8.9
Clock-gate enables, func, SS setup     +80.2               +85.2
(ps)
Bounds of the crossings (ns)           4.795               4.800
Power at the workload (mW)             41.64               41.45
Workload length and energy             72,284.6 ns,        72,724.8 ns,
                                       3,009.6 nJ          3,014.5 nJ
Static drop, VDD / VSS (%)             0.70 / 0.68         0.69 / 0.68
Testbench runs passed                  12 of 12            11 of 12
Gate-level runs passed                 24 of 24            22 of 24
Coverage, lines / branches (%)         99.72 / 99.46       not measured
Mutants caught, all / control          29 of 30, 19 of 20  not run
Verdict                                SIGNOFF PASS, 29    SIGNOFF OPEN, 25
                                       checks              passed, 4 open
                                                           (release-1.4-grade)
=====================================  ==================  ==================

Both runs read the same layout, netlists and parasitics, so cells, area,
wire, clock tree, skew (29.3 ps at SS in sign-off's figure) and hold are
the same. Every slack that depends on the period moves by 5 ps.

5. DRC
======

The sign-off deck runs on 44 of the die's 216 windows a draw. The default
draw of release-1.4 and eight more draws had checked 188 windows
(``runs/drc_release-1.4.txt``). A scan of the windows that seeds 0 to 160
draw on this layout (each run stopped once its window files were written)
chose 15 more seeds for the other 26 windows that any of them draws. All 15
draws passed (``runs/drc_release-1.4-b.txt``), and ``flow/drc_windows.py
--earlier runs/drc_release-1.4.txt`` counts 214 of the 216 windows checked.

Two windows were checked by no draw: (17, 1) and (17, 11), on the east
edge of the core, where the routed DEF holds 55 and 51 tap cells and 3,187
and 2,932 filler cells, no other cell, no pin and no signal wire. No seed
of 0 to 160 draws them. The router's own check of the ``routing`` group
covers the whole die.

6. Open and unchecked
=====================

* At exactly 0.800 ns the ``commits`` run of the locked testbench still
  fails its phase count, by construction of the clocks. The grade's
  sign-off runs at 0.795 ns (section 3).
* The phase sweeps at 0.800 ns run the RTL without cell delays; the
  gate-level runs of sign-off at 0.795 ns run the netlists without delays.
* DRC windows (17, 1) and (17, 11) were in no draw (section 5).
* The open items of release 1.4 stay open (``runs/release_1.4.rst``,
  section 9, and ``doc/releases.rst``, section 7): survivors s3-20,
  s4-105 (its proof still undecided) and s5-94, ``LOAD_SHIFT`` observed by no sweep, the wire-length
  trace, and power on the typical register-file view.

.. image:: libourne_bf_floorplan.png
