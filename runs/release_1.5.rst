..  ==========================================================================
..  release_1.5.rst    Run record of release 1.5
..  ==========================================================================

=====================================
Run record: release 1.5
=====================================

1. Change
=========

Release 1.5 builds the block of release 1.4.1 again with spare cells, so
that a later change of function can be made in the metal layers alone.
``rtl/``, the die, the pins, the macros, the grid, the bit slices, the
clocks and both grades are those of release 1.4.1, and the testbench and
the limits file are locked.

* A new layout stage, ``1_spares`` (``flow/1_spares.tcl``), places 19-cell
  clusters on a grid of 9 by 6 points over the core after the floorplan and
  before global placement. A point that falls on a macro keep-out, a slice
  band or a clock corridor moves to the nearest free place within 10 um or
  is dropped. The cells are fixed and do-not-touch, every input of a row is
  tied to that row's tie-low cell, outputs are open, and scan stitching
  leaves the spare flops out. The layout holds 47 clusters of 893 cells
  (``doc/floorplan.rst``, section 13).
* Synthesis keeps by name the nets of ``flow/kept_nets.txt``: the APB write
  strobe and read value, the sticky-flag set terms with the late-edge term,
  the core's clear pulse and its registered copy, and the status channel's
  send and arrive selects. The word address is the port ``apb_paddr[11:2]``
  itself (specification, section 13.1).
* The floorplan check finds the spares by name and the kept nets, and fails
  on 13 broken copies (``make check-floorplan-broken``, checks document
  section 7). The scan flush counts the spare flops apart and fails on one
  that is not tied or is on a chain. ``make spares-report`` writes
  ``runs/spares.txt``.
* ``make layout-identity`` compares with the hashes of the release 1.5
  layout (``runs/layout_identity_release-1.5.txt``), and ``make
  equiv-release`` with release 1.4.1 (``1489766``).

The spares are the fixed cells of the following picture.

.. image:: libourne_bf_spares.png

2. Cost of the kept nets and the spares
=======================================

The figures of the layout with spares beside those of release 1.4.1 are
given in the following table. Synthesis figures are its own estimates at
800 ps; layout figures are sign-off's (runs record-1.5 and record-1.5-1g25,
against release-1.4.1).

=====================================  ===============  ===============
Figure                                 Release 1.4.1    Release 1.5
=====================================  ===============  ===============
Synthesized cells                      57,478           57,750
Synthesized area (um2)                 9,328.0          9,358.5
Synthesis slack estimate (ps)          +2               +3
Cell area, placed (um2)                10,649.2         10,706.9
Utilization (floorplan check)          54.2%            54.5%
Wire length (um)                       557,284          547,267
Setup slack at 0.909 ns, func SS (ps)  +152.8           +138.6
Setup slack at 0.795 ns, func SS (ps)  +38.8            +24.6
Hold slack (ps)                        +8.9             +9.3
Power at 1.1 GHz (mW)                  37.89            37.54
Power at 0.795 ns (mW)                 41.64            41.25
clk_core skew, SS / TT / FF (ps)       31.5 / 24.3 /    31.4 / 25.1 /
                                       21.3             20.9
=====================================  ===============  ===============

Setup slack fell by 14 ps at both periods. The flow's own extraction at
800 ps read +25.5 ps before the last stage, where release 1.4.1 read
+35.5 ps, so the loss comes from placement and the tree, not from sign-off's
extraction. Whether the fixed clusters or the kept nets cost more was not
traced. Power is 0.35 mW lower at 1.1 GHz and the wire 1.8% shorter.

3. Runs
=======

The runs of release 1.5 are given in the following table. The layout runs
before layout-spares-3 showed the faults that the checks were then seen to
fail on.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
layout-spares-1      ``75dcf7d``  first layout with spares: the structure
                                  check's netlist reader stopped on a tie net
                                  named as its tie cell, and the scan flush
                                  and the floorplan check's ``spare_ties``
                                  rule failed on the 94 spare flops, whose
                                  ``CLK`` was on no net (floorplan-spares-1)
layout-spares-3      ``75c53f7``  the layout with tie nets ``tie0``, ``tie1``
                                  and the clock pins tied: every project check
                                  passed; its hashes are
                                  ``runs/layout_identity_release-1.5.txt``
record-1.5,          ``e7cf457``  ``--record --only timing,layout,size`` of
record-1.5-1g25                   each configuration on that build: every
                                  check of those groups passed, 13 figures
                                  each
equiv-release-1.5    ``94d360b``  ``make equiv-release``: the synthesized
                                  netlist equal to that of release 1.4.1
                                  register by register, and to its own RTL
handoff-1.5,         ``37491a4``  ``make handoff-grades``, ``make readin`` and
readin-14,                        ``make readin-1g25`` on the build of
readin-1g25-4                     layout-spares-3: every check passed, the
                                  abstract byte for byte that of release 1.4.1
drc-1.5-sN           ``e7cf457``  16 extra DRC draws on the build of
                                  layout-spares-3: all passed (section 6)
ci-1.5               ``b0351b3``  ``make ci`` on a clean clone with an empty
                                  HOME: passed in 8 min 40 s
ci-1.5-fast          ``667b3ef``  ``make ci`` on a clean clone with an empty
                                  HOME: passed in 7 min 46 s
release-1.5          ``d51b72a``  ``make signoff SIGNOFF_ARGS=--release`` on
                                  a clean checkout, 108 min: every project
                                  check passed, the layout identity and
                                  ``make regression`` among them; both
                                  configurations SIGNOFF PASS with 29 checks,
                                  each marked a release run (section 4)
power-1.5,           ``d51b72a``  ``make power-baseline`` from the sign-off
power-1.5-1g25                    runs of release-1.5 (``runs/power.rst``)
===================  ===========  ==============================================

4. Sign-off
===========

One ``make signoff`` on a clean checkout of ``d51b72a``, with
``SIGNOFF_ARGS=--release`` so that each configuration's whole run was a
release run, rebuilt the layout and ended with every project check passed
and SIGNOFF PASS in both configurations, 29 checks each, both marked a
release run (``runs/signoff_release-1.5.txt``,
``runs/signoff_1g25_release-1.5.txt``). The figures recorded by runs
record-1.5 and record-1.5-1g25 were met within the record check's bounds.
The spares raised no structure item, so no ``[[allow]]`` entry was added.
The release's figures at both periods are given in the following table.

=====================================  ==================  ==================
Figure                                 0.909 ns            0.795 ns
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)   +138.6 / +287.5 /   +24.6 / +173.5 /
                                       +326.7              +212.7
Setup slack, shift, SS (ps)            +409.6              +295.6
Hold slack, SS / FF (ps)               +21.9 / +9.3        +21.9 / +9.3
Clock-gate enables, func, SS setup     +198.2              +84.2
(ps)
Clock-gate enables, func, FF hold      +20.0               +20.0
(ps)
``clk_core`` insertion and skew, SS    255.4 and 31.4      same layout
(ps, ``make check-clocks``)
Power at the workload (mW)             37.54               41.25
Static drop, VDD / VSS (%)             0.64 / 0.63         0.70 / 0.69
Coverage, lines / branches (%)         99.72 / 99.46       99.72 / 99.46
Mutants caught, all / control          29 of 30, 19 of 20  29 of 30, 19 of 20
Testbench and gate-level runs          12 of 12, 24 of 24  12 of 12, 24 of 24
=====================================  ==================  ==================

The worst paths of both periods are in ``runs/libourne_bf_worst_paths.txt``
and ``runs/libourne_bf_1g25_worst_paths.txt``. The worst setup path at SS
runs inside lane 0, from ``u_sched.u_lane0.product_conj`` to
``accumulate_im[27]`` (20 cells), where that of release 1.4.1 ran in the
covariance accumulator to ``u_cov_acc.qq_sum[14]``. The project checks of the run
were: the clock check at SS, TT and FF in both modes, the Vt share (SLVT
13.2% of 67,947 cells), the slices (1,442 registers, none moved), the
floorplan check with its spare and kept-net rules (utilization 54.5%) and
its 13 broken copies, the spare report, the scan flush (8 chains, 12,262
flops, the 94 spare flops off them), four-state on the RTL and the routed
netlist, the layout identity and ``make regression`` (proofs, survivor
proofs, grade testbench runs, phase sweeps and slot bound).

5. Identity and equivalence
===========================

``make layout-identity`` found the synthesized and routed netlists, the DEF
and the GDS of the clean build equal to ``runs/layout_identity_release-1.5.txt``,
written from the build of run layout-spares-3. Release 1.4's record stays in
``runs/layout_identity_release-1.4.txt``.

``make equiv-release`` (run equiv-release-1.5) synthesized ``1489766`` again,
whose netlist has the hash of release 1.4's identity record, and proved this
release's synthesized netlist equal to it register by register, with every
library clock gate read as an enable and no list of unpaired registers. The
netlist of global placement, spares included, passed ``make equiv`` (run
equiv-gplace-1.5). Sign-off's ``rtl`` check compares the routed netlist,
spares included, with the RTL: every output, clock, reset and register-file
input was proved, and 10,977 of 12,272 next states, with the other 1,295
(the beam's products) resting on 64 random runs of 20,000 cycles, as in the
releases before. The same check of the project's own on the routed netlist
ended undecided after 907 s (run equiv-final-1.5) and is not counted.

6. DRC
======

The sign-off deck runs on 44 of the die's 216 windows a draw. A scan of the
windows that seeds 0 to 35 draw on this layout (each run stopped once its
window files were written) chose the draws, those that reach the 80 windows
holding spare cells first. The default draw of release-1.5 and 16 more
(seeds 2, 8, 4, 35, 14, 9, 1, 6, 15, 33, 10, 3, 18, 7, 25 and 11) all
passed, and checked 203 windows, every window that a seed of 0 to 35 draws,
and 77 of the 80 with spares (``runs/drc_release-1.5.txt``). The 13 windows
left lie at the edges of the die or beside a macro, with little or no
signal wire. Three of them hold spares: (3, 4), (13, 6) and (17, 1). The
router's own check of the ``routing`` group covers the whole die.

7. Power
========

``make power-baseline`` (``runs/power.rst``) gives 37.538 mW at 1.1 GHz and
41.246 mW at 0.795 ns, against 37.887 mW and 41.635 mW in release 1.4.1,
with the 893 spare cells as a group of their own. They draw leakage alone,
about 0.5 uW at TT in sign-off's instance report, which the group rounds to
0.000 mW.

8. Open and unchecked
=====================

* DRC: 13 windows were in no draw, among them three that hold spares
  (section 6). Seeds above 35 were not scanned.
* The 14 ps of setup slack lost at both periods were not traced between
  the fixed clusters and the kept nets (section 2).
* Spare-cell positions come from the plan of the spare stage, which the
  floorplan check trusts. A plan and layout wrong in the same way would
  pass.
* ECO 2 is not made yet. The review's findings R3 to R6 and R9 and the
  plan's S1, S4 and S5 wait for release 1.6 (design review, section 6).
* The open items of release 1.4.1 stay open: survivors s3-20, s4-105 (its
  proof undecided) and s5-94, ``LOAD_SHIFT`` observed by no sweep, the
  ``commits`` run's phase count at exactly 0.800 ns, gate-level runs
  without cell delays, the wire-length trace and power on the typical
  register-file view.
