..  ==========================================================================
..  release_1.2.rst    Run record of release 1.2
..  ==========================================================================

=====================================
Run record: release 1.2
=====================================

1. Sources
==========

Release 1.2 holds ECO 1 in its sources. The RTL, testbench and model
patches of release 1.1 were applied to ``rtl/``, ``tb/`` and ``model/`` for
good, and the three ``AUTO_RESEED`` cases moved into ``tests/cases``, with
their generator in ``model/gen_auto_reseed_cases.py``. Before the patch set
was removed, ``flow/fold_diff.py`` built the patched copy with ``make
eco1-source`` at ``6d22aa7`` and compared it with the folded files. The 94
files of ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` were equal but
for five lines of ``tb/lbf_tb.sv``, the testbench's default cases folder,
which the copy kept under ``build/eco1/src`` (``fold_diff.txt``). A copy
with one reset value changed failed the same check. Later commits changed
only the header line of the three cases' ``README.txt`` (the generator's
new name) and added the four ``AUTO_RESEED`` reset registers to the RTL
four-state list.

The release configuration gained ``u_cdc.hold_auto_reseed`` in its command
payload crossing, and ``make signoff`` now also runs the four-state check
of the routed netlist. The ECO configuration, the patch set and its targets
were removed. Release 1.1 is rebuilt by ``make signoff`` at ``0b410e0``.

2. Runs
=======

The runs of release 1.2 are given in the following table. Each was made on
a clean checkout with an empty build folder.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
release-1.2-a        ``fade2ca``  ``make signoff``: every project check passed,
                                  sign-off failed ``record`` alone, on the
                                  wire length (617,495 um against 583,570 um
                                  recorded for release 1.0.1, 2% allowed) and
                                  the excepted endpoints (6,336 against 6,326)
record-1.2           ``fade2ca``  ``signoff run --record`` on the same build:
                                  SIGNOFF PASS, 28 checks, 20 figures written
                                  and committed in ``0e0402b``
release-1.2          ``0e0402b``  ``make signoff``: SIGNOFF PASS with 29 checks,
                                  every project check passed, 27 min on eight
                                  cores
record-1.2-b         ``0e0402b``  ``signoff run --record`` on the build of
                                  release-1.2: SIGNOFF PASS, the same 20
                                  figures, ``signoff.csv`` unchanged
release-check-1.2    ``0e0402b``  ``signoff run --release`` on the build of
                                  release-1.2: SIGNOFF PASS with 29 checks,
                                  marked a release run
readin-9             ``0e0402b``  ``make readin`` on the views of release-1.2:
                                  every check passed in both modes
equiv-1.1            ``0e0402b``  ``make equiv-netlists`` against the routed
                                  netlist of release-1.1: equivalent
                                  (section 5)
power-1.2            ``0e0402b``  ``make power-baseline`` on the build of
                                  release-1.2: ``power.rst``
drc-1.2-2 to         ``0e0402b``  ``signoff run --only drc --seed 2`` to ``5``
drc-1.2-5                         on the release-1.2 layout: all passed; with
                                  the draw of release-1.2 they checked 147 of
                                  the 216 windows
mutants-1.2-s2,      ``0e0402b``  ``signoff run --only mutants --seed 2`` and
mutants-1.2-s3                    ``3``: both passed the bars, eleven
                                  survivors (test plan, section 4.3)
===================  ===========  ==============================================

Between ``fade2ca`` and ``0e0402b`` no input of synthesis or of a layout
stage changed, and the synthesized netlist and the final DEF of both runs
have the same sha256 (``9ac963176a9618e0...`` and ``57dcadb52e7d360e...``).
Their GDS files differ only in the dates that the merge writes. The abstract
is byte for byte that of releases 1.0.1 and 1.1, and the hand-off's pin
check passed against the pin list of release 1.1 (``pin_check.txt``).

3. Against release 1.1
======================

``make release-compare`` wrote the sign-off figures of release-1.2 beside
those of release-1.1, the ECO layout (``release_compare.rst``, included
below). Release 1.1's figures are from the report of its ECO configuration
and its own clock check and worst-path excerpt.

.. include:: release_compare.rst

The figures that are worse than in release 1.1 come from the new placement,
as the reports show.

* Setup slack at SS fell by 8.2 ps, to +21.2 ps. The worst path is of the
  same family as in release 1.1, from ``u_sched.u_recip.step_result`` into
  ``g_step[1].partial_1_low``, but its data path is 834.9 ps through 20
  cells against 814.3 ps through 18, and the capture clock arrives 6.6 ps
  later (``worst_paths_release-1.2.txt`` and ``eco1_worst_paths.txt``). The
  FF setup slack fell by 6.6 ps on the same paths.
* Hold slack at FF fell by 1.2 ps, to +7.2 ps. The worst hold path is now
  a sample input, ``s_axis_tdata[89]`` into ``u_ingress.beat_data[89]``,
  through two buffers that the flow's hold repair put in, where release 1.1
  had a scan path inside the reciprocal.
* The wire length grew by 30.9 mm (5.3%) and the vias by 18,116. The
  placer's HPWL after detailed placement was 0.6% shorter than in release
  1.1 (349,503 um against 351,535 um), but the global router's length at
  placement was already 5.5% longer (774,075 um against 733,918 um). The
  extra length is routing detour around congestion on M3 to M6, not spread
  of the cells.
* The tree builder made 465 ``clk_core`` buffers (420 at the leaves) and 126
  ``pclk`` buffers, against 403 and 81. With the longer wires this raised
  the clock-tree power by 0.22 mW and the insertion at SS by 6.5 ps, and the
  skew at SS by 2.3 ps. The skew at TT and FF fell.
* The power at the workload rose by 0.53 mW (0.8%): switching by 0.29 mW
  with 6.8% more wire capacitance (111.9 pF against 104.7 pF), and the clock
  tree as above. The register files' share is unchanged.
* Placed cells rose by 205 and cell area by 12.6 um2, with 605 more repair
  buffers and 746 fewer hold buffers than release 1.1, and the clock
  buffers above.

Every figure is within its limit, and the run-to-run record check of the
sign-off command compares with the figures of this layout from now on.

4. The pclk readback path
=========================

ECO 1 added the ``AUTO_RESEED`` bit and the ``STATUS`` mirror to the APB
register read by copying gates into the routed layout of release 1.0.1,
which lengthened the worst ``pclk`` setup path (``apb_paddr[11]`` to
``u_apb_regs.apb_prdata[3]``) by 127.5 ps at sign-off, to +787.2 ps. In
release 1.2 synthesis builds that logic with the rest of the read
multiplexer. The slack of the same path and of sign-off's worst ``pclk``
path are given in the following table in ps, at SS in the functional mode.
The path column is from ``make path-slack`` on each layout, whose timer
read 20.1 ps below sign-off on release 1.1's worst path and 10.2 ps below
it on release 1.2's.

===========================================  ===========  ===========  ===========
Path                                         Release      Release      Release
                                             1.0.1        1.1          1.2
===========================================  ===========  ===========  ===========
``apb_paddr[11]`` to ``apb_prdata[3]``       929.3        767.1        918.1
(``make path-slack``)
Worst ``pclk`` setup path (sign-off)         914.7        787.2        896.4
===========================================  ===========  ===========  ===========

Sign-off's worst ``pclk`` path of release 1.2 runs from ``apb_paddr[2]`` to
``u_apb_regs.apb_prdata[26]`` through 22 cells (``worst_paths_release-1.2.txt``).

5. Equivalence to release 1.1
=============================

``make equiv-netlists EQUIV_CANDIDATE=...`` (run equiv-1.1) proved the
synthesized netlist of release 1.2 equal to the routed netlist of release
1.1, the ECO layout of run release-1.1 (``build/eco1/flow/final.v`` of a
clean build of ``0b410e0``, sha256 ``430fe573cf30db76...``). The
equivalence tool paired all 11,784 registers by name, one to one, with
every pin equal, and compared the 101 outputs and the 606 register-file
pins, with ``scan_en`` held at 0. No compare point was left open, so no
point is undecided. The eight ``scan_out`` ports were taken off both
netlists, because the chains are stitched in layout and the synthesized
netlist has none. The check took 4 s and failed (exit 1, 13 differing
registers, the changed cell named) on a copy of the release 1.1 netlist
with one ``AND2x2`` made an ``OR2x2``. The excerpt is in the tools' log
folder.

The synthesized netlist of release 1.2 has the same sha256 as the patched
synthesis that ECO 1 started from in run release-1.1, so sign-off's own
equivalence check of release 1.2 (synthesized against routed netlist,
passed) closes the chain from the RTL of release 1.2 to both layouts.

6. Open points
==============

The points of the following table stay open or were not run.

==============================  ============================================
Point                           State
==============================  ============================================
Release 1.1 netlist             The equivalence read the routed netlist of
                                run release-1.1, built in an earlier session
                                on a clean checkout of ``0b410e0`` and kept
                                on the build machine. ``0b410e0`` was not
                                built again for release 1.2.
Mutation draw                   The draw of release 1.2 equals that of
                                release 1.1 and holds no mutant on the
                                ``AUTO_RESEED`` logic. The directed checks
                                of the test plan, section 8, cover it.
Wire length                     The 5.3% longer routing is read as detour
                                around congestion from the global router's
                                figures. It was not traced net by net, and
                                no flow setting was changed to recover it,
                                since the stage scripts stay those of
                                release 1.1.
Power baseline                  Analysis only, with the estimates and
                                limits that ``power.rst`` states.
DRC windows                     Five draws checked 147 of the 216 windows,
                                counted by ``flow/drc_windows.py`` from the
                                window files of each run. 69 windows were in
                                no draw.
Mutation review draws           Eleven survivors of the draws with seeds 2
                                and 3 have no better test yet (test plan,
                                section 4.3).
==============================  ============================================
