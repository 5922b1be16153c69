..  ==========================================================================
..  README.rst    Table of runs and their records
..  ==========================================================================

=====================
Libourne-BF runs
=====================

1. Layout and sign-off runs
===========================

Each layout or sign-off run that decided something is listed in the
following table. Slacks are at the slow corner in the func mode (hold at the
fast corner), in ps. Area is standard-cell area without fill, in um2. A dash
marks a figure that the stage does not give. Sources names the commit that
the run was built from; runs before signoff-4 did not record it.

================  ==============  =============  ======  ======  ======  ========  =====  ========  =====================
Run               Stage reached   Sources        WNS     TNS     Hold    Overflow  DRC    Area      Record
================  ==============  =============  ======  ======  ======  ========  =====  ========  =====================
model-1           model           not recorded   \-      \-      \-      \-        \-     \-        model_null_depth.rst
synth-1           synthesis       not recorded   +5.6    0       \-      \-        \-     9,005.7   tools/logs/synth.log
place-1           placement       not recorded   -12.1   -34.8   +19.3   0         \-     \-        place_1.rst
signoff-1         GDS, sign-off   not recorded   +28.5   0       +8.9    0         6,279  10,646    signoff_1.rst
signoff-2         GDS, sign-off   not recorded   +37.6   0       +13.1   0         0      10,660    signoff_1.rst, ir.rst
signoff-3         GDS, sign-off   not recorded   +37.6   0       +13.1   0         0      10,660    signoff_final.rst
signoff-4         GDS, sign-off   645db1f        +37.2   0       +10.0   0         0      10,633    signoff_final.rst
flow-ir           GDS, sign-off   279227e        \-      \-      \-      0         0      \-        ir.rst
                  grid, power,    (work tree
                  ir, routing,    before it)
                  drc
signoff-5         GDS, sign-off   e7251df        +29.4   0       +8.3    0         0      10,691    signoff_final.rst
release-1         GDS, sign-off   7254c65        +29.4   0       +8.3    0         0      10,691    signoff_final.rst
release-1.0.1     GDS, sign-off   c9d6ec3        +29.4   0       +8.3    0         0      10,691    release_1.0.1.rst
eco1-a            ECO stage       work tree,     \-      \-      \-      \-        0      \-        eco1.rst
                                  not recorded
eco1-b            ECO stage,      work tree,     +29.4   0       +8.4    \-        0      10,703    eco1.rst
                  partial         not recorded
                  sign-off
release-1.1-a     GDS, sign-off,  5ed3e2d        +29.4   0       +8.4    \-        0      10,703    eco1.rst
                  ECO and its
                  sign-off
release-1.1       GDS, sign-off,  0b410e0        +29.4   0       +8.4    \-        0      10,703    eco1.rst
                  ECO and its
                  sign-off
release-1.2-a     GDS, sign-off   fade2ca        +21.2   0       +7.2    0         0      10,715    release_1.2.rst
release-1.2       GDS, sign-off   0e0402b        +21.2   0       +7.2    0         0      10,715    release_1.2.rst
release-1.3-a     GDS, sign-off   565654d        +32.0   0       +7.9    0         0      10,135    release_1.3.rst
release-1.3       GDS, sign-off   db07925        +32.0   0       +7.9    0         0      10,135    release_1.3.rst
release-1.3.1     GDS, sign-off   96cf66a        +32.0   0       +7.9    0         0      10,135    release_1.3.1.rst
grade-g1          ECO stage       work tree      +0.3    0       +5.9    0         0      \-        release_1.4.rst
grade-g2          ECO stage       work tree      -31.2   -814.7  +7.6    0         0      \-        release_1.4.rst
grade-g3          ECO stage       9d48737        +21.7   0       +9.3    0         0      \-        release_1.4.rst
grade-g4          ECO stage,      9905dc4        +27.2   0       +9.1    0         0      \-        release_1.4.rst
                  timing
                  sign-off
grade-g5          ECO stage       work tree      +24.8   0       +9.5    0         0      \-        release_1.4.rst
grade-g6          ECO stage       work tree      +25.8   0       +10.0   0         0      \-        release_1.4.rst
grade-g7          GDS, partial    3b7a01a        +43.8   0       +8.9    0         0      10,649    release_1.4.rst
                  sign-off
release-1.4       GDS, sign-off   133ff41        +43.8   0       +8.9    0         0      10,649    release_1.4.rst
release-1.4.1     GDS, sign-off   1489766        +38.8   0       +8.9    0         0      10,649    release_1.4.1.rst
================  ==============  =============  ======  ======  ======  ========  =====  ========  =====================

``synth-1`` is the first synthesis of the full RTL (63,129 cells, slack of
the layout estimate). ``place-1`` is the first placement (ideal clocks).
``signoff-1`` and ``signoff-2`` are whole runs of ``make signoff`` on the
first routed layout, before and after the via-pitch fix; their DRC column
counts the markers that sign-off judges. ``signoff-3`` is the same layout
flow on the final RTL, and ``signoff-4`` the final layout on the outline
fixed at RTL freeze (444 rows); its sources are the last commit before it
that changed a source. ``flow-ir`` is the trial layout of the reworked power
grid, judged by the sign-off's grid, power, ir, routing and drc checks
alone. ``signoff-5``, ``release-1`` and ``release-1.0.1`` are whole runs of
``make signoff`` on a clean checkout of the commit named. ``eco1-a`` and
``eco1-b`` are the ECO stage on the routed release database before and
after the fixes of the run record of ECO 1, ``release-1.1-a`` and
``release-1.1`` whole runs of ``make signoff`` that build the release and
the ECO and sign off both; their row gives the ECO layout, whose release
part equals release-1.0.1. The ECO stage routes incrementally and has no
global-route overflow figure. ``release-1.2-a`` and ``release-1.2`` are
whole runs of ``make signoff`` on the sources of release 1.2, which build
the block again from RTL; the first failed sign-off's ``record`` alone, and
both gave the same netlist and DEF. ``release-1.3-a`` and ``release-1.3``
are the same for the sources of release 1.3, which add clock gating; again
the first failed ``record`` alone, and both gave the same netlist and DEF.
``release-1.3.1`` is a whole run of ``make signoff`` on the sources of
release 1.3.1, which change tests alone; its layout check found the
netlists, DEF and GDS equal to those of release-1.3.

``grade-g1`` to ``grade-g7`` are the layouts of release 1.4 built at
0.800 ns, from synthesis to the ECO stage. Their slacks are at 0.800 ns,
from the flow's own timing after extraction, but for ``grade-g4``, whose
timing sign-off at 0.800 ns ran on its own, and ``grade-g7``, whose figures
are those of the sign-off record runs (record-1.4-1g25 at 0.800 ns).
``release-1.4`` is a whole run of ``make signoff`` on the sources of release
1.4, which builds the layout once and signs it off at 0.909 ns and then at
0.800 ns; its slack is that of 0.800 ns. ``release-1.4.1`` is the same on
the sources of release 1.4.1, which rebuilt the layout of release-1.4 byte
for byte and signs off the 1.25 GHz grade at 0.795 ns; its slack is that
of 0.795 ns.

2. Other runs
=============

The runs of the hand-off views, the read-in and the proofs are listed in the
following table.

================  =============  ==========================================  ==================
Run               Sources        Result                                      Record
================  =============  ==========================================  ==================
handoff-1         36af6a9        views of the signoff-4 layout, every        handoff.rst
                                 hand-off check passed
readin-1          8da2734        signoff-4 views: ``over_block`` and         readin.rst
                                 ``boundary_drc`` failed
readin-2          527fa4b        handoff-1 views: M9 supply pins under the   readin.rst
                                 cover, 264 shorts
readin-3          7254c65        release-1 views, every check passed         readin.rst
handoff-4         167703a and    release layout with the shift views added;  handoff.rst
                  work tree      functional views byte for byte as before
viewcheck-1       167703a and    release views against flat timing, within   handoff.rst
                  work tree      0.64 ps at SS and 0.37 ps at FF
viewcheck-2 to    167703a and    views written with a driving cell, a clock  handoff.rst
viewcheck-6       work tree      slew or latency pass; an unpropagated tree
                                 and an 8 ps shift fail
readin-4          167703a and    handoff-4 views, both modes at SS and FF,   readin.rst
                  work tree      every check passed
readin-5,         167703a and    shift view missing, functional views as     readin.rst
readin-6          work tree      shift views: the shift checks failed
readin-7          c9d6ec3        release-1.0.1 views, both modes, every      release_1.0.1.rst
                                 check passed
release-check-    c9d6ec3        ``signoff run --release``: SIGNOFF PASS     release_1.0.1.rst
1.0.1
release-check     7254c65        ``signoff run --release``: SIGNOFF PASS     signoff_final.rst
proofs-1          e27b64b,       survivors 16 and 94 proved at their unit    mutant_proofs.rst
                  7433968        boundary, 100 caught by a test
record-eco1       5ed3e2d        ECO configuration with ``--record``:        eco1.rst
                                 SIGNOFF PASS, 20 figures written
drc-eco1-2,       5ed3e2d        extra DRC draws on the ECO layout, both     eco1.rst
drc-eco1-3                       passed
drc-eco1-4 to     0b410e0        six more draws on the same layout, all      eco1.rst
drc-eco1-9                       passed
readin-8          0b410e0        release 1.1 views (``make eco1-readin``),   eco1.rst
                                 both modes, every check passed
release-check-    0b410e0        ``signoff run ... --release`` on the ECO    eco1.rst
1.1                              configuration: SIGNOFF PASS
record-1.2        fade2ca        ``signoff run --record`` on the             release_1.2.rst
                                 build of release-1.2-a: SIGNOFF PASS,
                                 20 figures written
record-1.2-b      0e0402b        ``signoff run --record`` on the             release_1.2.rst
                                 build of release-1.2: SIGNOFF PASS,
                                 the same 20 figures
readin-9          0e0402b        release 1.2 views, both modes, every        release_1.2.rst
                                 check passed
release-check-    0e0402b        ``signoff run --release``: SIGNOFF PASS     release_1.2.rst
1.2
equiv-1.1         0e0402b        synthesis of release 1.2 against the        release_1.2.rst
                                 routed netlist of release-1.1:
                                 equivalent
power-1.2         0e0402b        ``make power-baseline`` on the build of     power.rst
                                 release-1.2
drc-1.2-2 to      0e0402b        extra DRC draws on the release 1.2 layout,  release_1.2.rst
drc-1.2-5                        all passed, 147 of 216 windows with the
                                 draw of release-1.2
mutants-1.2-s2,   0e0402b        review draws of mutants, both passed the    release_1.2.rst
mutants-1.2-s3                   bars, eleven survivors listed
power-1.3-draft   565654d        ``signoff run --only power`` on the first   release_1.3.rst
                                 layout with clock gating: 33.994 mW
record-1.3        565654d        ``signoff run --record`` on the build of    release_1.3.rst
                                 release-1.3-a: SIGNOFF PASS, 8 figures
                                 changed
equiv-1.2         565654d        synthesis of release 1.3 against that of    release_1.3.rst
                                 release 1.2, gates read as enables:
                                 equivalent
release-check-    db07925        ``signoff run --release``: SIGNOFF PASS     release_1.3.rst
1.3
readin-10         db07925        release 1.3 views, both modes, every        release_1.3.rst
                                 check passed
power-1.3         db07925        ``make power-baseline`` on the build of     power.rst
                                 release-1.3, against release 1.2
gates-1.3         db07925        ``make clock-gates`` and ``make             clock_gates.rst
                                 picture-gates`` on the build of
                                 release-1.3, against release 1.2
drc-1.3-2,        db07925        extra DRC draws on the release 1.3 layout,  release_1.3.rst
drc-1.3-3                        both passed, 104 of 216 windows with the
                                 draw of release-1.3
mut13-s2 to s5    b656bdb        draws of mutants with seeds 2 to 5 on the   release_1.3.1.rst
                                 release 1.3 sources, all passed the bars
mut131-s2, s3     e16cd05        the same draws with the testbench of        release_1.3.1.rst
                                 release 1.3.1, both passed the bars
mut131-s4, s5     96cf66a        as above, both passed the bars              release_1.3.1.rst
release-check-    96cf66a        ``signoff run --release`` on the build of   release_1.3.1.rst
1.3.1                            release-1.3.1: SIGNOFF PASS
drc-1.3.1-sN      db07925        extra DRC draws on the build of             release_1.3.1.rst
                                 release-1.3, whose layout release-1.3.1
                                 found equal: 26 draws, all passed, 213 of
                                 216 windows with the earlier draws
ci-1.3.1          5c1015d        ``make ci`` on a clean clone with an        release_1.3.1.rst
                                 empty HOME: passed in 42 min
gates-1.4         cdd7386        ``make clock-gates`` and ``make             clock_gates.rst
                                 picture-gates`` on the build of grade-g7
                                 (layout of 3b7a01a), against
                                 release-1.3.1
power-1.3.1       96cf66a        ``make power-enables`` and ``make           power_release-1.3.1.tsv
                                 power-timing`` in a checkout of 96cf66a
                                 on the build of release-1.3.1, then
                                 ``make power-release`` (script of
                                 4d3c0f7): 33.994 mW in 49 groups
power-1.4,        ce5e0a3        ``make power-baseline`` on the build of     power.rst
power-1.4-1g25                   grade-g7 with the sign-off runs
                                 record-1.4 and record-1.4-1g25: 37.887 mW
                                 at 1.1 GHz and 41.450 mW at 1.25 GHz,
                                 against release-1.3.1
grade-start       171e3fb        the release 1.3.1 layout timed at 0.800 ns  grade_1g25_start.rst
                                 (``flow/endpoint_report.tcl``): -84.8 ps,
                                 1,164 failing endpoints in 9 units
record-1.4,       3b7a01a        ``signoff run --record`` with the checks    signoff.csv
record-1.4-1g25                  that give the main figures, on the build
                                 of grade-g7, at each grade
record-1.4-1g25-  67d7cea        ``--record --only bench,goals`` at 0.800    signoff.csv
b                                ns: the two figures of the goals
handoff-1.4,      349c4a5        ``make handoff-grades`` on the build of     integration.rst
handoff-1g25-                    grade-g4: every check passed
1.4
handoff-1.4-b,    3b7a01a        the same on the build of grade-g7: every    integration.rst
handoff-1g25-                    check passed
1.4-b
readin-11, 12,    793e9bb        read-in of the grade-g4 views at 909 and    integration.rst
readin-1g25-1, 2                 800 ps: ``clock_model`` and ``budgets``
                                 failed at both grades
readin-13,        3b7a01a        read-in of the grade-g7 views at 909 and    integration.rst
readin-1g25-3                    800 ps: every check passed
grade-bench-3,    b0db26e        the testbench at both periods and the       testbench.rst
grade-sweeps-3                   phase sweeps at 0.800 ns: passed, with the
                                 ``commits`` runs at 0.800 ns as listed
                                 misses
slot-bound-3,     b0db26e        slot bound at both periods, and on two      testbench.rst
slot-bound-                      copies with one drain cycle too many:
check-3                          passed
prove-grade-1,    56e11d6,       lane and reciprocal proved equal to         testbench.rst
prove-grade-      ed75b63        release 1.3.1; six broken copies ended in
check-2                          counterexamples
ci-formal-1.4     4bcca8c        ``make ci-formal`` with the survivor        testbench.rst
                                 proofs moved onto the new text: passed
mut14-s2, s3      3b7a01a        mutation draws with seeds 2 and 3 on the    testbench.rst
                                 release 1.4 RTL: both passed the bars
equiv-1.3.1       003eedd        ``make equiv-release``: equivalent to       tools/README.rst
                                 release 1.3.1 but for the listed stage
                                 registers, and to its own RTL
ci-1.4            be6756b        ``make ci`` on a clean clone with an        release_1.4.rst
                                 empty HOME: passed in 46 min
release-check-    a29ad83        ``signoff run --release`` on the build of   release_1.4.rst
1.4                              release-1.4: SIGNOFF PASS
release-1.4-      a29ad83        the 1.25 GHz configuration on the build of  release_1.4.rst
grade                            release-1.4 with its pending rows:
                                 SIGNOFF OPEN, 25 passed, 4 open
drc-1.4-sN        3b7a01a        extra DRC draws on the layout of grade-g7,  drc_release-1.4.txt
                                 which release-1.4 rebuilt: 8 draws, all
                                 passed, 188 of 216 windows with the
                                 default draw
grade-period-1    a29ad83        the testbench built by release-1.4-grade    release_1.4.1.rst
                                 with ``+test=commits`` at eight periods:
                                 fails at 0.800 and 0.799 ns, passes from
                                 0.798 ns down, all eight phase bins on
                                 both channels from 0.795 ns down
grade-795-1       992a561 and    ``--only bench,timing,power`` of the        release_1.4.1.rst
                  work tree      grade at 0.795 ns on the build of
                                 release-1.4: every check passed
record-1.4.1-     d970356        ``--record --only timing,power,bench`` at   signoff.csv
1g25                             0.795 ns on the same build: 13 figures
drc-1.4-s10 to    992a561        15 more DRC draws on a copy of the layout   drc_release-1.4-b.txt
drc-1.4-s160                     of release-1.4: all passed, 214 of 216
                                 windows with the earlier draws
ci-1.4.1          1489766        ``make ci`` on a clean clone with an        release_1.4.1.rst
                                 empty HOME: passed in 49 min
ci-1.4.1-b        a388119        the same: passed in 50 min                  release_1.4.1.rst
release-check-    1489766        ``signoff run --release`` of each           release_1.4.1.rst
1.4.1, release-                  configuration on the build of
check-1.4.1-1g25                 release-1.4.1: SIGNOFF PASS
power-1.4.1,      1489766        ``make power-baseline`` on the build of     power.rst
power-1.4.1-1g25                 release-1.4.1; its last step refused the
                                 notes' figures of 0.800 ns and was run
                                 again with the notes brought up to date
ci-1.5-fast       667b3ef        ``make ci`` on a clean clone with an        release_1.5.rst
                                 empty HOME, in two lanes of four threads
                                 side by side: passed in 7 min 46 s
layout-spares-1   75dcf7d        first layout with spare cells: the          release_1.5.rst
                                 spare flops' clock pins on no net, which
                                 the scan flush and the floorplan check
                                 failed on
layout-spares-3   75c53f7        the layout with the spares tied: every      release_1.5.rst,
                                 project check passed; the hashes of         spares.txt
                                 ``layout_identity_release-1.5.txt``
record-1.5,       e7cf457        ``--record --only timing,layout,size`` of   signoff.csv
record-1.5-1g25                  each configuration on that build
equiv-release-    94d360b        ``make equiv-release``: equal to release    tools/README.rst
1.5                              1.4.1 register by register, and to its
                                 own RTL
handoff-1.5,      37491a4        hand-off views of both grades and their     integration.rst
readin-14,                       read-in on the build of layout-spares-3:
readin-1g25-4                    every check passed
release-1.5       d51b72a        ``make signoff SIGNOFF_ARGS=--release`` on  release_1.5.rst
                                 a clean checkout, 108 min: every project
                                 check passed; SIGNOFF PASS with 29 checks
                                 in each configuration, release runs
power-1.5,        d51b72a        ``make power-baseline`` from the runs of    power.rst
power-1.5-1g25                   release-1.5
drc-1.5-sN        e7cf457        16 DRC draws beyond the default on the      drc_release-1.5.txt
                                 build of layout-spares-3: all passed, 203
                                 of 216 windows with the default draw
ci-1.5            b0351b3        ``make ci`` on a clean clone with an        release_1.5.rst
                                 empty HOME: passed in 8 min 40 s
layout-2.0-a      a480c2d        first layout of the release 2.0 RTL: the    release_2.0.rst
                                 floorplan check failed on the kept net
                                 ``u_sched.clear_q``, removed in placement
layout-2.0        0cc91b0        the layout with the kept nets held          release_2.0.rst,
                                 through placement: every project check      spares.txt
                                 passed; the hashes of
                                 ``layout_identity_release-2.0.txt``
bench-2.0,        c6ba34f        ``--only lock,design,bench`` at both        testbench.rst
bench-2.0-1g25                   periods: twelve runs passed
equiv-2.0,        0cc91b0        ``make equiv`` of the synthesized netlist   tools/README.rst
equiv-gplace-2.0                 and of global placement: equivalent
pre-2.0           71e9147        whole sign-off at 1.1 GHz on the build of   release_2.0.rst
                                 layout-2.0: every check but ``record``
                                 passed; mutant 24 survived
record-2.0,       8e71081        ``--record --only timing,layout,size`` of   signoff.csv
record-2.0-1g25                  each configuration on that build
handoff-2.0,      6a5d62a        hand-off views of both grades, their        integration.rst
readin-15,                       read-in and the integration figures on the
readin-1g25-5,                   build of layout-2.0: every check passed
figures-2.0
handoff-1.5-b     7afb583        the hand-off views of release 1.5 written   integration.rst
                                 again from its layout, for the comparison
                                 of views
release-2.0       949a218        ``make signoff SIGNOFF_ARGS=--release`` on  release_2.0.rst
                                 a clean checkout, 95 min: every project
                                 check passed; SIGNOFF PASS with 29 checks
                                 in each configuration, release runs
power-2.0,        949a218        ``make power-baseline`` and                 power.rst,
power-2.0-1g25                   ``make power-release`` from the runs of     power_release-2.0.tsv
                                 release-2.0
drc-2.0-sN        71e9147        four DRC draws beyond the default on the    drc_release-2.0.txt
                                 build of layout-2.0: all passed, 142 of
                                 216 windows with the default draw
ci-2.0            0c44a80        ``make ci`` on a clean clone with an        release_2.0.rst
                                 empty HOME: passed in 6 min 12 s
================  =============  ==========================================  ==================

3. Excerpts
===========

``signoff_release-2.0.txt`` holds the project's own checks, the verdict
lines and the figures of release-2.0 at 1.1 GHz, whose sign-off run was a
release run, and ``signoff_1g25_release-2.0.txt`` those of its 1.25 GHz
part at 0.795 ns. ``libourne_bf_worst_paths.txt`` and
``libourne_bf_1g25_worst_paths.txt`` hold the worst paths of release-2.0 at
both periods, ``spares.txt`` and ``libourne_bf_spares.png`` the spare
clusters of its layout, ``drc_release-2.0.txt`` its DRC draws with the
windows checked and those left, and ``power.rst`` and
``power_release-2.0.tsv`` its power by group.
``layout_identity_release-2.0.txt`` holds the hashes that ``make
layout-identity`` compares with. ``signoff_release-1.5.txt`` and
``signoff_1g25_release-1.5.txt`` hold the same excerpts of release-1.5,
``drc_release-1.5.txt`` its DRC draws and
``layout_identity_release-1.5.txt`` the hashes of its layout.
``signoff_release-1.4.1.txt`` holds the project's own checks, the verdict
lines and the figures of release-1.4.1 at 1.1 GHz with its release run,
``signoff_1g25_release-1.4.1.txt`` those of its 1.25 GHz part at 0.795 ns,
and ``signoff_1g25_release-check-1.4.1.txt`` (``flow/draw_excerpts.sh``) the
verdicts of the grade's release run. ``libourne_bf_1g25_worst_paths.txt``
holds the worst paths of the grade at 0.795 ns, and
``libourne_bf_1g25_worst_paths_release-1.4.txt`` those at 0.800 ns of
release-1.4. ``drc_release-1.4-b.txt`` holds the 15 more DRC draws of
release 1.4.1 and the windows checked with those of
``drc_release-1.4.txt`` (``flow/drc_windows.py --earlier``).
``signoff_release-1.4.txt`` holds the project's own checks, the verdict
lines and the figures of release-1.4 at 1.1 GHz with its read-in and
release run, ``signoff_1g25_release-1.4.txt`` those of its 1.25 GHz part,
and ``signoff_1g25_release-1.4-grade.txt`` the verdicts of release-1.4-grade.
``drc_release-1.4.txt`` holds the extra DRC draws of release 1.4 with the
windows checked and those left.
``signoff_release-1.3.1.txt`` holds the project's own checks, the verdict
lines and the figures of release-1.3.1 with its release run, and
``signoff_release-1.3.txt`` those of release-1.3 with its read-in and
release run. ``mutants_release-1.3.1.txt`` and ``drc_release-1.3.1.txt``
(``flow/draw_excerpts.sh``, with ``flow/drc_windows.py`` for the windows)
hold the verdicts of the extra mutation and DRC draws of release 1.3.1,
and ``layout_identity_release-1.3.txt`` (``flow/layout_identity.py``) the
hashes of the release 1.3 layout that ``make layout-identity`` compares
with.
``libourne_bf_route.txt`` holds the per-stage timing, the global-route
usage and the router, antenna and ECO results of the release layout,
``libourne_bf_slices.txt`` the head of the slice report and
``libourne_bf_worst_paths.txt`` the worst paths of the release's sign-off
timing reports, with the worst clock-gate enable check of each mode. These
three were last written from release-1.4.1, with the same content as from
release-1.4 but for the run name and sources in their first line. All are
written by ``make excerpts`` (``flow/excerpts.sh``) from the log of ``make
signoff`` and the build folder. The excerpts of earlier releases stay as
they were written: ``signoff_release-1.2.txt`` with ``worst_paths_release-1.2.txt``
(the worst paths of release-1.2, kept when release-1.3 wrote the excerpt anew), ``signoff_release-1.1.txt`` and
``signoff_eco1_release-1.1.txt`` (release 1.1 and its ECO configuration,
with ``eco1_worst_paths.txt`` and ``eco1_region.png``),
``signoff_release-1.0.1.txt``, ``signoff_release-1.txt`` and
``signoff_final.txt`` (signoff-4).

``release_compare.rst`` (``make release-compare``) sets the sign-off
figures of release-1.3 beside those of release-1.2, and
``views_diff_release-1.3.txt`` holds the largest moves of the port arcs of
the views of release 1.3 against those of release 1.2 (``make
views-diff``), as ``views_diff_release-1.2.txt`` does for release 1.2
against release 1.1. ``power.rst`` (``make power-baseline``) gives the power
of release 1.4 by group at 1.1 GHz and at 0.795 ns beside release-1.3.1, whose
groups ``power_release-1.3.1.tsv`` holds (``make power-release``), as
``power_release-1.2.tsv`` holds those of release-1.2, and
``clock_gates.rst`` with ``libourne_bf_clock_gates.png`` (``make
clock-gates`` and ``make picture-gates``) the clock gates, their copies and
the tree levels of grade-g7, the release 1.4 layout, beside release-1.3.1.
``fold_diff.txt`` (``flow/fold_diff.py``) shows the folded sources of release 1.2 equal to ECO 1's patched copy, and
``pin_check.txt`` the pin check of the abstract with a failure on a moved
pin. ``libourne_bf_floorplan.png`` shows the placed layout of release 1.3
with the register files and the M9 straps, and ``libourne_bf_route.png``
the routed clock nets; both are written by ``make picture``.
``spares.txt`` (``make spares-report``) lists the spare clusters of
layout-spares-1 with their distance to the registers of each unit and to
the three register groups that ECO 2 will change, and
``libourne_bf_spares.png`` (``make picture-spares``) shows the clusters on
that layout.
