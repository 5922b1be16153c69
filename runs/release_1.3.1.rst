..  ==========================================================================
..  release_1.3.1.rst    Run record of release 1.3.1
..  ==========================================================================

=====================================
Run record: release 1.3.1
=====================================

1. Change
=========

Release 1.3.1 changes tests, proofs and records, and releases the layout of
release 1.3 again. ``rtl/``, ``constraints/``, the floorplan and the stage
scripts are those of release 1.3 (``db07925``). The lock of the project
holds the limits file alone in this release, so the testbench and its cases
could change.

* The eleven survivors of the review draws of release 1.2 each got a test,
  a proof or a written reason (testbench document, section 4.5), and the
  mutants were drawn again with seeds 2 to 5 (section 4.6).
* The testbench gained the handshake sweep and the commit order sweep in
  ``commits``, the window rounding probe in ``window``, and in
  ``reset_apb`` a command sweep that observes every field, a setup-phase
  sweep that observes ``LOAD_MIN`` and the steering vectors, and the
  first-status-word sweep. The ``reseed`` case gained a reseed whose ``q``
  ends the reciprocal's second Newton step near a rounding tie.
* ``formal/`` gained the counter step proofs, the unit-boundary proofs of
  nine survivors and their counterexample checks, and the searches for
  survivor s3-20. CI runs the decided proofs and every counterexample
  check (``make ci-formal``).
* ``make signoff`` runs a new project check, ``make layout-identity``,
  which compares the build's netlists, DEF and GDS with those of release
  1.3 (scan and reset checks document, section 6).

No test found a fault in the design, so ``signoff/pending`` is not needed.

2. Runs
=======

The runs of release 1.3.1 are given in the following table.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
mut13-s2 to s5       ``b656bdb``  ``signoff run --only mutants --seed N`` on the
                                  release 1.3 sources and testbench: all passed
                                  the bars, survivors in the testbench document,
                                  section 4.6
mut131-s2, s3        ``e16cd05``  the same draws with the testbench of the
                                  release: both passed the bars
mut131-s4, s5        ``96cf66a``  as above: both passed the bars
release-1.3.1        ``96cf66a``  ``make signoff`` on a clean checkout:
                                  SIGNOFF PASS with 29 checks, every project
                                  check passed, the layout identity among them,
                                  53 min
release-check-1.3.1  ``96cf66a``  ``signoff run --release`` on the build of
                                  release-1.3.1: SIGNOFF PASS with 29 checks,
                                  marked a release run
drc-1.3.1-sN         ``db07925``  ``signoff run --only drc --seed N``, each with
                                  its own ``--out``, on the build of run
                                  release-1.3, whose layout run release-1.3.1
                                  found equal: every draw passed (section 4)
ci-1.3.1             ``5c1015d``  ``make ci`` on a clean clone with an empty
                                  HOME: passed in 42 min on a loaded machine,
                                  the formal targets included
===================  ===========  ==============================================

3. Layout
=========

The clean ``make signoff`` of run release-1.3.1 rebuilt the layout from
RTL, and ``make layout-identity`` found it equal to that of release 1.3::

    991547196e5c8e4abbe2098d7df2a36bb1279f79f097b07ce545c29afe357c62  synth/libourne_bf.v      synthesized netlist, as written
    6796fd44e4dc991b7a28a22de5d533d774c726058ec4db37626d6b07de45a262  flow/final.v             routed netlist, as written
    7582ff58abe6d3276891cf49c5b60ee0253f668ff936f9ac39d0d10eab6204ad  flow/final.def           routed DEF, as written
    7bada0b2c36b418a54a10b06bff6060f7eea009fff8e168404923aed775d68ae  flow/libourne_bf.gds     GDS, dates of 212 records zeroed
    LAYOUT IDENTITY PASSED: 4 files equal to runs/layout_identity_release-1.3.txt

The GDS as written differs from that of release 1.3 only in the dates of
its BGNLIB and BGNSTR records, which the GDS writer sets to the time of
writing. With those dates zeroed the hashes are equal. Because the
synthesized netlist, the routed netlist and the DEF are equal byte for
byte, every figure of the layout and of the tests in the sign-off equals
that of release-1.3, as the following table shows for the main ones.

=============================  ==================  ==================
Figure                         release-1.3         release-1.3.1
=============================  ==================  ==================
Setup slack, func, SS          +32.0 ps            +32.0 ps
Hold slack, FF                 +7.9 ps             +7.9 ps
Power at the workload          33.994 mW           33.994 mW
Wire length                    563,068 um          563,068 um
Cells after synthesis          55,069              55,069
Standard-cell area             10,135 um2          10,135 um2
Coverage, lines and branches   99.71%, 99.46%      99.71%, 99.46%
Mutants, default draw          29 of 30, 19 of 20  29 of 30, 19 of 20
=============================  ==================  ==================

The hand-off views that the same run wrote have the hashes of release 1.3
in their manifest, file by file, but for the GDS and its dates, so the
read-in of release 1.3 (run readin-10) stands for them. Of the 105 figures
of the sign-off report, only the simulation time of the RTL runs moved (18.52 s against 18.28 s), so ``--record`` was not
run. The default draw of the DRC check chose the same 44 windows as in
release-1.3 and passed.

4. DRC over every window
========================

The sign-off deck runs on 44 of the die's 216 windows of 10 um, drawn by
``--seed`` with a weight that favours windows with more signal wire, so
windows at the die's edges with few wires are seldom drawn. The seeds
were chosen from a scan of the windows that each seed draws: a sign-off
run of the DRC group was started for each seed and stopped once it had
written its window files, and ``flow/drc_windows.py`` read them. Every
draw counted below then ran whole and passed.

The draws are listed in ``drc_release-1.3.1.txt`` (``flow/draw_excerpts.sh``
and ``flow/drc_windows.py``). With the default draw of run release-1.3.1,
the two extra draws of release 1.3 (drc-1.3-2 and drc-1.3-3, seeds 2 and
3, on the same layout) and 26 new draws with seeds 4, 6, 11, 15, 19, 23,
25, 29, 36, 39, 61, 64, 68, 73, 75, 78, 79, 84, 89, 93, 113, 125, 126,
129, 139 and 200 (runs drc-1.3.1-s4 to drc-1.3.1-s200), 29 passing draws
checked 213 of the 216 windows, and no draw found a marker outside the
rules that stock blocks break. The three windows that no draw reached are
given in the following table, in um from the die's lower left corner.

========  ==================  ==================  ===========================
Window    x                   y                   Place
========  ==================  ==================  ===========================
(2, 0)    19.98 to 29.97      0 to 9.99           south edge, west of centre
(16, 0)   159.84 to 169.83    0 to 9.99           south edge, east part
(17, 11)  169.83 to 179.82    109.89 to 119.88    north-east corner
========  ==================  ==================  ===========================

Seeds 2, 4 to 42, 61 to 228, 401 to 469, 601 to 710 and 801 to 830
(417 seeds) were scanned, and none of them draws any of the three. They hold few signal
wires, which the draw weighs against. The router's own check of the
``routing`` group runs over the whole die and passed in release-1.3.1, so
these windows were checked against the technology LEF's rules, but not by
the kit's deck.

5. Checks seen failing
======================

Each new check of the release was seen to fail once on a bad input. They
are given in the following table.

==============================  ==============================================  ==========================
Check                           Bad input                                       Record
==============================  ==============================================  ==========================
``make layout-identity``        a copy of the release 1.3 build with one DEF    scan and reset checks
                                placement changed, and one with a GDS shape     document, section 6
                                byte changed
handshake sweep                 six copies of ``lbf_cdc.sv`` or                 testbench document,
                                ``lbf_apb_regs.sv``, and the RTL at             section 6.4
                                ``+period_ns=1.0``
``presetn`` sweeps              ``hold_reseed`` loaded from the clear request,  testbench document,
                                payload following the shadows                   section 6.4
first-word sweep                ``status_ack_p`` without its ``presetn``        testbench document,
                                reset                                           section 6.5
commit order sweep              mutant s5-98                                    testbench document,
                                                                                section 4.6.1
window rounding probe           mutant s4-27                                    testbench document,
                                                                                section 4.6.1
``reseed`` case                 mutant s2-8                                     testbench document,
                                                                                section 4.5.2
counter step proofs             copies of s2-92, s3-1 and s3-29                 testbench document,
                                                                                section 4.5.1
unit-boundary proofs            caught mutants and broken copies                testbench document,
                                                                                sections 4.5.2, 4.6.1
                                                                                and 4.6.2
==============================  ==============================================  ==========================

6. Open points
==============

* Survivors s3-20 (bit 2 of ``headroom_q``), s4-105 (``operand_last`` of
  lane 1, proof undecided) and s5-94 (``wgt_wen`` after reset) are open,
  with their reasons in the testbench document, sections 4.5.4 and 4.6.2.
  ``make prove-survivors2`` fails on s4-105.
* The payload survivors s3-100, s3-101 and s3-103 and survivor s5-27 rest
  on a reading of the RTL. Every proof holds at its unit boundary, and the
  step to the block was not proved.
* Five of the six status-channel copies rest on a covering reset argued
  from the RTL. The bounded formal comparison did not decide them.
* Three DRC windows of the layout were in no draw of the kit's deck
  (section 4).
* The read-in was not run again, because the hand-off views are those of
  release 1.3 (section 3).
