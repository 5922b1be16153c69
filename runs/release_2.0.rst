..  ==========================================================================
..  release_2.0.rst    Run record of release 2.0
..  ==========================================================================

=====================================
Run record: release 2.0
=====================================

1. Change
=========

Release 2.0 mends two faults of the arithmetic against the requirements,
which ask for distortionless weights and for rounding half to even at every
narrowing. Both went into one change of the RTL, the reference model, the
specification and the generated cases, which was then synthesized, laid out
and signed off once on the floorplan, die, pins and spares of release 1.5.

* Weights were Q2.16 parts saturated to 18 bits. MVDR weights toward a
  source far above the noise grow with the noise subspace of the estimate,
  and a steering vector at half scale doubles every weight, so a beam
  steered at a strong user lost its unit gain. In a case with a user 26 dB
  above the noise, the weights of release 1.5 gave ``|w^H a - 1|`` up to
  0.90 and a probe along the steering vector came out with a gain error of
  up to 0.83 (``doc/testbench.rst``, section 10). Each beam's weights now
  carry an exponent ``E_b = max(0, bitlen(h_b) - e)``, stored in bits 40:36
  of the weight word, and no part is saturated. The beam rounds its sum by
  ``16 - E_b`` (specification, sections 6 and 7). The round stage decodes
  the exponent a stage ahead into one-hot selects, so it gains an AND-OR of
  the accumulator bits and no pipeline stage, and the latency stays 25
  cycles.
* The reciprocal's normalisation, the forgetting term and the reseed load
  truncated. Each now rounds half to even in the stage of the shift that it
  replaces, with the normalisation's carry into the exponent (specification,
  sections 5.2 to 5.4). ``recip(1048583)`` normalises to 131,073, an update
  with ``s' = 100009`` and ``m = 4`` forgets to 93,758, and a trace of 0x180
  at ``LOAD_SHIFT`` 8 loads 2.

The schedule is unchanged: an update of 107 cycles, a weight job of 114, a
slot of 222 at D = 16 and one sample per 16 cycles. The 18 snapshots that
made the last update of run ``silent`` skip no longer do with the rounded
forgetting term, and the search of ``formal/skip_search.py`` found 17 that
drive ``d`` to -33,662.

The testbench gained three cases, each played after both resets at the end
of an existing run so that the bench keeps the twelve runs that sign-off
allows: ``strong_user`` (probe gain of both beams on every symbol, at the
end of ``silent``), ``rounding`` with the reciprocal driven at its own ports
(at the end of ``reseed``) and ``exponent`` (weight exponents 0 to 19, ties
and the carry of the round stage into saturation, at the end of
``saturation``). Each new check failed on release 1.5 or on a broken copy
(``doc/testbench.rst``, section 10).

The layout needed one change. Timing repair in placement folded the
inverter pair around the kept net ``u_sched.clear_q`` and removed it, which
the floorplan check found on the first routed DEF. The kept nets are now
held do-not-touch from global placement to the end of detailed placement
(``flow/kept_nets.tcl``).

2. Cost
=======

The figures of release 2.0 beside those of release 1.5 are given in the
following table. Synthesis figures are its own estimates at 800 ps; layout
figures are sign-off's (runs record-2.0 and record-2.0-1g25 against
record-1.5 and record-1.5-1g25).

=====================================  ===============  ===============
Figure                                 Release 1.5      Release 2.0
=====================================  ===============  ===============
Synthesized cells                      57,750           59,421
Synthesized area (um2)                 9,358.5          9,578.7
Synthesis slack estimate (ps)          +3               +4
Cell area, placed (um2)                10,706.9         10,915.3
Cells placed                           67,947           69,666
Utilization (floorplan check)          54.5%            55.5%
Wire length (um)                       547,267          547,080
Setup slack at 0.909 ns, func SS (ps)  +138.6           +134.0
Setup slack at 0.795 ns, func SS (ps)  +24.6            +20.0
Hold slack (ps)                        +9.3             +9.7
Power at 1.1 GHz (mW)                  37.54            37.73
Power at 0.795 ns (mW)                 41.25            41.46
clk_core skew, SS / TT / FF (ps)       31.4 / 25.1 /    29.9 / 22.3 /
                                       20.9             19.6
=====================================  ===============  ===============

The change adds 1,671 cells in synthesis. A synthesis by unit of the new
RTL against the old gave 740 more in the beam, 576 in the update
controller, 473 in the weight controller and 112 in the reciprocal, and 230
fewer in the other units together. The worst path at both periods runs
inside lane 1 (``product_conj`` to ``accumulate_re[25]``), logic that the
change did not touch, where that of release 1.5 ran the same way inside
lane 0. Setup slack fell by 4.6 ps at both periods, which was not traced
further.

3. Runs
=======

The runs of release 2.0 are given in the following table.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
layout-2.0-a         ``a480c2d``  first layout of the new RTL: setup +18.7 ps
                                  at 800 ps by the flow's report, but the
                                  floorplan check failed on the kept net
                                  ``u_sched.clear_q``, removed in placement
layout-2.0           ``0cc91b0``  the layout with the kept nets held through
                                  placement: every project check passed; its
                                  hashes are
                                  ``runs/layout_identity_release-2.0.txt``,
                                  and a second build in another folder gave
                                  the same four
bench-2.0,           ``c6ba34f``  ``--only lock,design,bench`` at both
bench-2.0-1g25                    periods: twelve runs, every item passed
equiv-2.0,           ``0cc91b0``  ``make equiv`` of the synthesized netlist
equiv-gplace-2.0                  and of the netlist of global placement:
                                  both equivalent to the RTL
pre-2.0              ``71e9147``  whole sign-off of the 1.1 GHz configuration
                                  on that build: every check passed but
                                  ``record``, whose figures were still those
                                  of release 1.5; mutant 24 survived
                                  (section 4)
record-2.0,          ``8e71081``  ``--record --only timing,layout,size`` of
record-2.0-1g25                   each configuration on that build
handoff-2.0,         ``6a5d62a``  ``make handoff``, ``make handoff-1g25``,
readin-15,                        ``make readin`` and ``make readin-1g25``:
readin-1g25-5                     every check passed, the abstract byte for
                                  byte that of release 1.5 (compared with
                                  the views of release 1.5 written again
                                  from its layout, run handoff-1.5-b)
figures-2.0          ``6a5d62a``  ``make integration-figures`` on the
                                  views of handoff-2.0
release-2.0          ``949a218``  ``make signoff SIGNOFF_ARGS=--release`` on
                                  a clean checkout, 95 min (section 4)
drc-2.0-sN           ``71e9147``  four extra DRC draws on the build of
                                  layout-2.0: all passed (section 6)
power-2.0,           ``949a218``  ``make power-baseline`` and
power-2.0-1g25                    ``make power-release`` from the sign-off
                                  runs of release-2.0 (section 7)
ci-2.0               ``0c44a80``  ``make ci`` on a clean clone with an empty
                                  HOME: passed in 6 min 12 s
===================  ===========  ==============================================

4. Sign-off
===========

One ``make signoff`` on a clean checkout of ``949a218``, with
``SIGNOFF_ARGS=--release`` so that each configuration's whole run was a
release run, rebuilt the layout in 95 minutes and ended with every
project check passed and SIGNOFF PASS in both configurations, 29 checks
each, both marked a release run (``runs/signoff_release-2.0.txt``,
``runs/signoff_1g25_release-2.0.txt``). The figures recorded by runs
record-2.0 and record-2.0-1g25 were met within the record check's bounds.
The release's figures at both periods are given in the following table.

=====================================  ==================  ==================
Figure                                 0.909 ns            0.795 ns
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)   +134.0 / +284.5 /   +20.0 / +170.5 /
                                       +325.8              +211.8
Setup slack, shift, SS (ps)            +612.4              +498.4
Hold slack, SS / FF (ps)               +23.9 / +9.7        +23.9 / +9.7
Clock-gate enables, func, SS setup     +192.4              +78.4
(ps)
Clock-gate enables, func, FF hold      +24.9               +24.9
(ps)
``clk_core`` insertion and skew, SS    255.2 and 29.9      same layout
(ps, ``make check-clocks``)
Power at the workload (mW)             37.73               41.46
Static drop, VDD / VSS (%)             0.64 / 0.63         0.70 / 0.68
Coverage, lines / branches (%)         99.72 / 99.47       99.72 / 99.47
Mutants caught, all / control          29 of 30, 19 of 20  29 of 30, 19 of 20
Testbench and gate-level runs          12 of 12, 24 of 24  12 of 12, 24 of 24
=====================================  ==================  ==================

The worst paths of both periods are in ``runs/libourne_bf_worst_paths.txt``
and ``runs/libourne_bf_1g25_worst_paths.txt``. The worst setup path at SS
runs inside lane 1, from ``u_sched.u_lane1.product_conj`` to
``accumulate_re[25]``, logic that the change did not touch. The project
checks of the run were: the clock check at SS, TT and FF in both modes, the
Vt share (SLVT 12.4% of 69,666 cells), the slices (1,528 registers, none
moved), the floorplan check with its spare and kept-net rules (utilization
55.5%) and its 13 broken copies, the spare report, the scan flush (8
chains, 12,429 flops, the 94 spare flops off them), four-state on the RTL
and the routed netlist, the layout identity and ``make regression``
(proofs, survivor proofs, grade testbench runs, phase sweeps and slot
bound).

The mutation draw of the sign-off run caught 29 of 30 mutants, with one
proved equivalent by the command, and 19 of 20 control mutants. The
survivors are 16 and 94, those of release 1.5, which ``make prove-mutants``
proves equivalent at their unit boundary on the release 2.0 RTL. The whole
sign-off of run pre-2.0, before case ``exponent`` existed, had left mutant
24 alive as well (bit 3 of the beam exponent stuck at 0 where the sticky
selects are decoded), because no case drove an exponent of 8 or more. Case
``exponent`` catches it (``doc/testbench.rst``, section 10.6), and its
carry of the round stage into saturation also reached the line that run
pre-2.0 left uncovered. The four lines left uncovered are the lane's
saturation of an out-of-range round (``rtl/lbf_lane.sv``, lines 286 to 289),
and the three branches left are two of those and the clamp of ``s << p`` in
the update controller.

5. Identity and equivalence
===========================

``make layout-identity`` found the synthesized and routed netlists, the DEF
and the GDS of the clean build equal to
``runs/layout_identity_release-2.0.txt``, written from the build of run
layout-2.0. A second build of the same sources in another folder had given
the same four hashes before. The records of earlier releases stay in
``runs/layout_identity_release-*.txt``.

The function changed, so no release before is proved equal to this one and
``make equiv-release`` was not run. The synthesized netlist and the netlist
of global placement, spares included, passed ``make equiv`` against the RTL
(runs equiv-2.0 and equiv-gplace-2.0). Sign-off's ``equiv`` and ``rtl``
checks passed on the netlists of the release run.

6. DRC
======

The sign-off deck runs on 44 of the die's 216 windows a draw. The default
draw of release-2.0 and four more on the build of layout-2.0 (seeds 2, 8, 4
and 35, runs drc-2.0-s2 to drc-2.0-s35) all passed and checked 142 of the
216 windows (``runs/drc_release-2.0.txt``). The other 74 were in no draw
of this layout. The router's own check of the ``routing`` group covers the
whole die and found no violation.

7. Power
========

Sign-off's power check gives 37.73 mW at 1.1 GHz and 41.46 mW at
0.795 ns, against 37.54 mW and 41.25 mW in release 1.5. ``make
power-baseline`` wrote the groups of both runs to ``runs/power.rst``
without a comparison, because release 1.5 wrote no baseline file to
compare with (its groups are in ``runs/power.rst`` at ``0ca1cbc``), and
``make power-release`` wrote ``runs/power_release-2.0.tsv`` as the baseline
of the next release (runs power-2.0 and power-2.0-1g25). The 0.19 mW more at 1.1 GHz were not traced to a
group.

8. Open and unchecked
=====================

* DRC: 74 windows of the release 2.0 layout were in no draw (section 6).
* ``make prove-mutants-check`` fails: its reset search for mutant 0 ran for
  its whole 1,800 s without an answer (``doc/testbench.rst``, section 4.9).
  It is not part of ``make regression``.
* The probe check of case ``strong_user`` takes the largest exponent and
  the least ``q`` of each beam from the case's own figures, because the
  testbench cannot see the weights. Exponents above 19 are reached by no
  case, and exponents of 16 and more only on an inverse made indefinite on
  purpose.
* The kept nets are held through placement only. A later stage that
  removed one would be found by the floorplan check, not prevented.
* The slot without a reseed or an update that would run a weight job alone
  cannot occur (specification, section 11.3), and the scheduler's path for
  it stays in the RTL.
* ECO 2 is not made. The open items of release 1.5 stay open: the 14 ps of
  setup slack of the spares and kept nets not traced, survivors s3-20,
  s4-105 (its proof undecided) and s5-94, ``LOAD_SHIFT`` observed by no
  sweep, the ``commits`` run's phase count at exactly 0.800 ns, gate-level
  runs without cell delays, the wire-length trace and power on the typical
  register-file view.
