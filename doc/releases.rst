..  ==========================================================================
..  releases.rst    Releases, rebuilds, commands and open items
..  ==========================================================================

=========================
Libourne-BF releases
=========================

1. Current release
==================

Libourne-BF is hardened as one flat ASAP7 block (``libourne_bf``) at 1.1 GHz
and, from release 1.4, at 1.25 GHz at the slow corner, one layout serving
both speed grades. The block holds five register-file macros and about
59,000 standard cells on a die of 179.82 um by 119.88 um. It draws 37.7 mW at
its workload at 1.1 GHz and 41.5 mW at 0.795 ns, the period at which the
1.25 GHz grade is signed off. Each release is signed off by ``make signoff``
on a clean checkout of its sources.

Release 2.0 changes the arithmetic. Each beam's weights carry an exponent in
place of Q2.16 saturation, so a beam steered at a strong user or along a
small steering vector stays distortionless, and the reciprocal's
normalisation, the forgetting term and the reseed load round half to even
(specification, sections 5 to 7). The latency, the sample spacing and the
schedule are unchanged. The block was synthesized and laid out again on the
floorplan, die, pins and spares of release 1.5, and the abstract is byte for
byte that of release 1.5. One clean ``make signoff`` of commit ``949a218``
with ``SIGNOFF_ARGS=--release`` (run release-2.0) passed every project
check, the layout identity and ``make regression`` among them, and ended
SIGNOFF PASS with 29 checks in each configuration, each marked a release
run. The run record is ``runs/release_2.0.rst``. The metal-only change that
release 1.5 prepared (ECO 2, once planned as release 1.6) is not made.

Release 1.5 builds the block of release 1.4.1 again with 47 clusters of
spare cells, placed before global placement, and with the nets that a later
metal-only change will tap kept by name in synthesis. Function, pins,
abstract and both grades are those of release 1.4.1. One clean ``make
signoff`` of commit ``d51b72a`` with ``SIGNOFF_ARGS=--release`` (run
release-1.5, 108 min) passed every project check, the layout identity and
``make regression`` among them, and ended SIGNOFF PASS with 29 checks in
each configuration, each marked a release run. The run record is
``runs/release_1.5.rst``.

Release 1.4.1 is the layout of release 1.4, which was closed at a
``clk_core`` period of 0.800 ns, released again with the 1.25 GHz grade
signed off (run release-1.4.1, commit ``1489766``). The 1.1 GHz
configuration (``signoff/libourne_bf.toml``) is timed at 0.909 ns. The
goals of the 1.25 GHz configuration (``signoff/libourne_bf_1g25.toml``) are
a period of at most 0.800 ns and a power of at most 45.0 mW.

Release 1.4 rebalanced the lane multiplier and the reciprocal for 0.800 ns
with all latencies unchanged. A clock gate now ends each ``clk_core`` leaf,
which cut the skew at SS from 41.8 ps to 31.5 ps. The run records are
``runs/release_1.4.1.rst`` and ``runs/release_1.4.rst``.

1.1 The 1.25 GHz grade at 0.795 ns
----------------------------------

The grade's configuration times and simulates ``clk_core`` at 0.795 ns,
5 ps under the grade's period. At 0.800 ns a ``pclk`` cycle is five
``clk_core`` cycles, so in simulation the two clocks never drift in phase.
The ``commits`` run of the testbench, which is locked in this release, then
fails its count of the phases that its handshake requests meet. Release 1.4
left the grade open on that run (run release-1.4-grade, SIGNOFF OPEN).

At 0.795 ns the phase moves by 25 ps each ``pclk`` cycle and the run passes.
Each timing bound that follows the period is 5 ps tighter, and power is
higher. Setup slack is +38.8 ps, against +43.8 ps at 0.800 ns in run
release-1.4. Hold slack is +8.9 ps, and power is 41.64 mW against the goal
of 45.0 mW. In release 1.5 setup slack at 0.795 ns is +24.6 ps and power
41.25 mW (run release-1.5).

The phase-locked case of 0.800 ns is run at 43 ``pclk`` phases by
``make grade-sweeps``, where ``commits`` stays a listed miss on the phase
count alone. The grade's hand-off views are written at 0.800 ns.

2. Release history
==================

2.1 Releases
------------

The releases, their sources and their verdicts are given in the following
table.

+---------+-------------+----------------------------------------------------------+
| Release | Sources     | Verdict                                                  |
+=========+=============+==========================================================+
| 1.0     | ``7254c65`` | Signed off.                                              |
+---------+-------------+----------------------------------------------------------+
| 1.0.1   | ``c9d6ec3`` | Signed off. Same layout as 1.0, with shift-mode views,   |
|         |             | the view check, reset sweeps over every channel and the  |
|         |             | worst paths recorded.                                    |
+---------+-------------+----------------------------------------------------------+
| 1.1     | ``0b410e0`` | Signed off. ECO 1 (``AUTO_RESEED``) on the routed layout |
|         |             | of 1.0.1, no cell moved, same abstract. Views from       |
|         |             | ``make eco1-handoff`` (``doc/integration.rst``, section  |
|         |             | 13).                                                     |
+---------+-------------+----------------------------------------------------------+
| 1.2     | ``0e0402b`` | Signed off. ECO 1 folded into the sources and the block  |
|         |             | built again from RTL on the same floorplan, same pins as |
|         |             | 1.1 (``doc/integration.rst``, section 14).               |
+---------+-------------+----------------------------------------------------------+
| 1.3     | ``db07925`` | Signed off. Clock gating of the register files and of    |
|         |             | seldom-loaded registers, 33.99 mW at the workload        |
|         |             | against 64.28 mW, same abstract as 1.2                   |
|         |             | (``doc/integration.rst``, section 15).                   |
+---------+-------------+----------------------------------------------------------+
| 1.3.1   | ``96cf66a`` | Signed off. Tests, proofs and records only, the layout   |
|         |             | of release 1.3 released again                            |
|         |             | (``runs/release_1.3.1.rst``).                            |
+---------+-------------+----------------------------------------------------------+
| 1.4     | ``133ff41`` | Signed off at 1.1 GHz. The 1.25 GHz grade open on the    |
|         |             | locked testbench's ``commits`` run at 0.800 ns. Lane     |
|         |             | multiplier and reciprocal rebalanced, clock gates at     |
|         |             | every leaf, same pins and abstract as 1.1                |
|         |             | (``runs/release_1.4.rst``, ``doc/integration.rst``,      |
|         |             | section 16).                                             |
+---------+-------------+----------------------------------------------------------+
| 1.4.1   | ``1489766`` | Signed off at 1.1 GHz and at 1.25 GHz. The layout of     |
|         |             | release 1.4 released again, with the grade's sign-off at |
|         |             | 0.795 ns (``runs/release_1.4.1.rst``).                   |
+---------+-------------+----------------------------------------------------------+
| 1.5     | ``d51b72a`` | Signed off at 1.1 GHz and at 1.25 GHz. Spare-cell        |
|         |             | clusters and nets kept by name for a metal-only change,  |
|         |             | same function, pins and abstract as 1.4.1                |
|         |             | (``runs/release_1.5.rst``, ``doc/integration.rst``,      |
|         |             | section 17).                                             |
+---------+-------------+----------------------------------------------------------+
| 2.0     | ``949a218`` | Signed off at 1.1 GHz and at 1.25 GHz. Weight exponent   |
|         |             | in place of saturation and rounding half to even at      |
|         |             | three narrowings, laid out again with the same pins and  |
|         |             | abstract as 1.5 (``runs/release_2.0.rst``,               |
|         |             | ``doc/integration.rst``, section 18).                    |
+---------+-------------+----------------------------------------------------------+

2.2 Runs of each release
------------------------

The runs on which each release rests are given in the following table. The
run table (``runs/README.rst``) gives their commits and records.

+--------------------------+---------+---------------------------------+------------------------+
| Run                      | Release | Command                         | Result                 |
+==========================+=========+=================================+========================+
| release-1                | 1.0     | ``make signoff``                | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| readin-3                 | 1.0     | ``make readin``                 | passed                 |
+--------------------------+---------+---------------------------------+------------------------+
| release-check            | 1.0     | ``signoff run --release``       | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.0.1            | 1.0.1   | ``make signoff``                | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| readin-7                 | 1.0.1   | ``make readin``                 | both modes passed      |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.0.1      | 1.0.1   | ``signoff run --release``       | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.1              | 1.1     | ``make signoff``                | SIGNOFF PASS on both   |
|                          |         |                                 | configurations         |
+--------------------------+---------+---------------------------------+------------------------+
| readin-8                 | 1.1     | ``make eco1-readin``            | both modes passed      |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.1        | 1.1     | ``signoff run                   | SIGNOFF PASS           |
|                          |         | signoff/libourne_bf_eco1.toml   |                        |
|                          |         | --release``                     |                        |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.2              | 1.2     | ``make signoff``                | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| record-1.2, record-1.2-b | 1.2     | ``signoff run --record`` before | the same figures       |
|                          |         | and after release-1.2           |                        |
+--------------------------+---------+---------------------------------+------------------------+
| readin-9                 | 1.2     | ``make readin``                 | both modes passed      |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.2        | 1.2     | ``signoff run --release``       | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| equiv-1.1                | 1.2     | ``make equiv-netlists``         | equivalent             |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.3              | 1.3     | ``make signoff``                | SIGNOFF PASS, power    |
|                          |         |                                 | goal met               |
+--------------------------+---------+---------------------------------+------------------------+
| record-1.3               | 1.3     | ``signoff run --record`` before | recorded               |
|                          |         | release-1.3                     |                        |
+--------------------------+---------+---------------------------------+------------------------+
| readin-10                | 1.3     | ``make readin``                 | both modes passed      |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.3        | 1.3     | ``signoff run --release``       | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| equiv-1.2                | 1.3     | ``make equiv-release``          | equivalent             |
+--------------------------+---------+---------------------------------+------------------------+
| power-1.3                | 1.3     | ``make power-baseline``         | figures in             |
|                          |         |                                 | ``runs/power.rst``     |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.3.1            | 1.3.1   | ``make signoff``                | SIGNOFF PASS, layout   |
|                          |         |                                 | identity passed        |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.3.1      | 1.3.1   | ``signoff run --release``       | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| mut131-s2 to mut131-s5   | 1.3.1   | ``--only mutants --seed N``     | all passed the bars    |
+--------------------------+---------+---------------------------------+------------------------+
| drc-1.3.1-s4 to          | 1.3.1   | 26 DRC draws                    | all passed, 213 of 216 |
| drc-1.3.1-s200           |         |                                 | windows with the       |
|                          |         |                                 | earlier ones           |
+--------------------------+---------+---------------------------------+------------------------+
| ci-1.3.1                 | 1.3.1   | ``make ci``                     | passed                 |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.4              | 1.4     | ``make signoff``                | SIGNOFF PASS at 1.1    |
|                          |         |                                 | GHz, SIGNOFF FAIL at   |
|                          |         |                                 | 1.25 GHz on the        |
|                          |         |                                 | ``commits`` run        |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.4-grade        | 1.4     | ``signoff run                   | SIGNOFF OPEN, 25       |
|                          |         | signoff/libourne_bf_1g25.toml`` | checks passed, 4 open  |
|                          |         | with the pending rows           |                        |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.4        | 1.4     | ``signoff run --release``       | SIGNOFF PASS           |
+--------------------------+---------+---------------------------------+------------------------+
| record-1.4,              | 1.4     | ``--record`` before release-1.4 | recorded               |
| record-1.4-1g25          |         |                                 |                        |
+--------------------------+---------+---------------------------------+------------------------+
| readin-13, readin-1g25-3 | 1.4     | ``make readin``, ``make         | every check passed     |
|                          |         | readin-1g25``                   |                        |
+--------------------------+---------+---------------------------------+------------------------+
| equiv-1.3.1              | 1.4     | ``make equiv-release``          | equivalent but for the |
|                          |         |                                 | listed stage registers |
+--------------------------+---------+---------------------------------+------------------------+
| power-1.4,               | 1.4     | ``make power-baseline``         | figures in             |
| power-1.4-1g25           |         |                                 | ``runs/power.rst``     |
+--------------------------+---------+---------------------------------+------------------------+
| mut14-s2, mut14-s3       | 1.4     | mutation draws with seeds 2 and | both passed the bars   |
|                          |         | 3                               |                        |
+--------------------------+---------+---------------------------------+------------------------+
| drc-1.4-s2 to            | 1.4     | eight DRC draws                 | all passed, 188 of 216 |
| drc-1.4-s91              |         |                                 | windows with the       |
|                          |         |                                 | default draw           |
+--------------------------+---------+---------------------------------+------------------------+
| ci-1.4                   | 1.4     | ``make ci``                     | passed                 |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.4.1            | 1.4.1   | ``make signoff``                | SIGNOFF PASS at both   |
|                          |         |                                 | grades, the 1.25 GHz   |
|                          |         |                                 | grade at 0.795 ns,     |
|                          |         |                                 | layout identity passed |
+--------------------------+---------+---------------------------------+------------------------+
| record-1.4.1-1g25        | 1.4.1   | ``--record`` before             | recorded               |
|                          |         | release-1.4.1                   |                        |
+--------------------------+---------+---------------------------------+------------------------+
| release-check-1.4.1,     | 1.4.1   | ``signoff run --release`` on    | SIGNOFF PASS           |
| release-check-1.4.1-1g25 |         | both configurations             |                        |
+--------------------------+---------+---------------------------------+------------------------+
| power-1.4.1,             | 1.4.1   | ``make power-baseline``         | figures in             |
| power-1.4.1-1g25         |         |                                 | ``runs/power.rst``     |
+--------------------------+---------+---------------------------------+------------------------+
| drc-1.4-s10 to           | 1.4.1   | 15 more DRC draws               | all passed, 214 of 216 |
| drc-1.4-s160             |         |                                 | windows with the       |
|                          |         |                                 | earlier ones           |
+--------------------------+---------+---------------------------------+------------------------+
| ci-1.4.1, ci-1.4.1-b     | 1.4.1   | ``make ci``                     | passed                 |
+--------------------------+---------+---------------------------------+------------------------+
| record-1.5,              | 1.5     | ``--record --only               | recorded               |
| record-1.5-1g25          |         | timing,layout,size`` before     |                        |
|                          |         | release-1.5                     |                        |
+--------------------------+---------+---------------------------------+------------------------+
| release-1.5              | 1.5     | ``make signoff                  | SIGNOFF PASS at both   |
|                          |         | SIGNOFF_ARGS=--release``        | grades, release runs,  |
|                          |         |                                 | layout identity and    |
|                          |         |                                 | regression passed      |
+--------------------------+---------+---------------------------------+------------------------+
| handoff-1.5, readin-14,  | 1.5     | ``make handoff-grades``,        | every check passed     |
| readin-1g25-4            |         | ``make readin``, ``make         |                        |
|                          |         | readin-1g25``                   |                        |
+--------------------------+---------+---------------------------------+------------------------+
| equiv-release-1.5        | 1.5     | ``make equiv-release``          | equivalent to release  |
|                          |         |                                 | 1.4.1                  |
+--------------------------+---------+---------------------------------+------------------------+
| power-1.5,               | 1.5     | ``make power-baseline``         | figures in             |
| power-1.5-1g25           |         |                                 | ``runs/power.rst``     |
+--------------------------+---------+---------------------------------+------------------------+
| drc-1.5-sN               | 1.5     | 16 DRC draws beyond the default | all passed, 203 of 216 |
|                          |         |                                 | windows                |
+--------------------------+---------+---------------------------------+------------------------+
| ci-1.5-fast, ci-1.5      | 1.5     | ``make ci``                     | passed in 8 min 40 s   |
+--------------------------+---------+---------------------------------+------------------------+
| layout-2.0-a, layout-2.0 | 2.0     | ``make eco gds``                | the first failed the   |
|                          |         |                                 | kept-net rule, the     |
|                          |         |                                 | second passed every    |
|                          |         |                                 | project check          |
+--------------------------+---------+---------------------------------+------------------------+
| bench-2.0,               | 2.0     | ``signoff run ... --only        | twelve runs passed at  |
| bench-2.0-1g25           |         | lock,design,bench``             | each period            |
+--------------------------+---------+---------------------------------+------------------------+
| pre-2.0, record-2.0,     | 2.0     | whole sign-off at 1.1 GHz, then | every check but        |
| record-2.0-1g25          |         | ``--record``                    | ``record`` passed,     |
|                          |         |                                 | then recorded          |
+--------------------------+---------+---------------------------------+------------------------+
| handoff-2.0, readin-15,  | 2.0     | ``make handoff-grades``, ``make | every check passed     |
| readin-1g25-5,           |         | readin``, ``make readin-1g25``, |                        |
| figures-2.0              |         | ``make integration-figures``    |                        |
+--------------------------+---------+---------------------------------+------------------------+
| equiv-2.0,               | 2.0     | ``make equiv``                  | equivalent to the RTL  |
| equiv-gplace-2.0         |         |                                 |                        |
+--------------------------+---------+---------------------------------+------------------------+
| release-2.0              | 2.0     | ``make signoff                  | SIGNOFF PASS at both   |
|                          |         | SIGNOFF_ARGS=--release``        | grades, release runs,  |
|                          |         |                                 | layout identity and    |
|                          |         |                                 | regression passed      |
+--------------------------+---------+---------------------------------+------------------------+
| drc-2.0-sN               | 2.0     | DRC draws beyond the default    | all passed             |
+--------------------------+---------+---------------------------------+------------------------+
| power-2.0,               | 2.0     | ``make power-baseline``, ``make | figures in             |
| power-2.0-1g25           |         | power-release``                 | ``runs/power.rst``     |
+--------------------------+---------+---------------------------------+------------------------+
| ci-2.0                   | 2.0     | ``make ci``                     | passed in 6 min 12 s   |
+--------------------------+---------+---------------------------------+------------------------+

3. Rebuilding a release
=======================

A release is rebuilt by checking out its commit and running ``make signoff``
on a clean checkout. The commands and what each rebuild does are given in
the following table.

+---------+-------------------------------------------+------------------------------------+
| Release | Command                                   | Note                               |
+=========+===========================================+====================================+
| 1.1     | ``git checkout 0b410e0 && make signoff``  | Builds release 1.0.1 and its ECO   |
|         |                                           | and signs off both.                |
+---------+-------------------------------------------+------------------------------------+
| 1.2     | ``git checkout 0e0402b && make signoff``  | ``make equiv-release`` of release  |
|         |                                           | 1.3 synthesizes its RTL again on   |
|         |                                           | the way.                           |
+---------+-------------------------------------------+------------------------------------+
| 1.3.1   | ``git checkout 96cf66a && make signoff``  | The layout identity check compares |
|         |                                           | the rebuild with the release 1.3   |
|         |                                           | layout. ``make equiv-release`` of  |
|         |                                           | release 1.4 synthesizes its RTL    |
|         |                                           | again from that commit.            |
+---------+-------------------------------------------+------------------------------------+
| 1.4     | ``git checkout 133ff41 && make signoff``  | The grade's sign-off ends FAIL on  |
|         |                                           | the ``commits`` run at 0.800 ns,   |
|         |                                           | and the pending rows of            |
|         |                                           | ``a29ad83`` make it OPEN.          |
+---------+-------------------------------------------+------------------------------------+
| 1.4.1   | ``git checkout 1489766 && make signoff``  | The command of run release-1.4.1.  |
+---------+-------------------------------------------+------------------------------------+
| 1.5     | ``git checkout d51b72a && make signoff    | The command of run release-1.5.    |
|         | SIGNOFF_ARGS=--release``                  | The layout identity check compares |
|         |                                           | the rebuild with the release 1.5   |
|         |                                           | layout.                            |
+---------+-------------------------------------------+------------------------------------+
| 2.0     | ``git checkout 949a218 && make signoff    | The command of run release-2.0.    |
|         | SIGNOFF_ARGS=--release``                  | The layout identity check compares |
|         |                                           | the rebuild with the release 2.0   |
|         |                                           | layout.                            |
+---------+-------------------------------------------+------------------------------------+

The sign-off lock of the project holds different files from release to
release, as the following table shows.

+--------------------------+----------------------------------------------------------+
| Release                  | Lock holds                                               |
+==========================+==========================================================+
| 1.0.1 and 1.1            | the RTL of release 1.0 (``rtl/`` was locked, and ECO 1   |
| (``0b410e0``)            | lived as patches in ``eco/``)                            |
+--------------------------+----------------------------------------------------------+
| 1.2                      | the limits file alone                                    |
+--------------------------+----------------------------------------------------------+
| 1.3                      | the limits file, the testbench and its cases             |
+--------------------------+----------------------------------------------------------+
| 1.3.1                    | the limits file alone                                    |
+--------------------------+----------------------------------------------------------+
| 1.4 and 1.4.1            | the limits file, the testbench of release 1.3.1 and its  |
|                          | cases                                                    |
+--------------------------+----------------------------------------------------------+
| 1.5                      | the limits file, the testbench of release 1.3.1 and its  |
|                          | cases, and ``rtl/`` of release 1.4.1                     |
+--------------------------+----------------------------------------------------------+
| 2.0                      | the limits file alone                                    |
+--------------------------+----------------------------------------------------------+

4. RTL freeze and later changes
===============================

The RTL was frozen by the commit that declared the freeze in the README
(``664aac9``). The first routed layout of the final RTL (run signoff-3) had
10,660 um2 of standard cells, 774.6 um2 of macros and, with the taps,
11,511 um2 in a core of 21,816 um2 (52.8%). At 54% that area needs a core of
21,316 um2. The outline was fixed to a 3:2 die of 179.82 um by 119.88 um
(21,557 um2) with a core of 178.74 um by 118.80 um, which the release layout
fills to 54.4%. Later RTL changes need a reason from a report, a review or a
failing test.

From release 1.0.1 to release 1.1 ``rtl/`` was locked. ECO 1 came as a patch
in ``eco/`` that ``make`` applied to a copy, and a script stage laid it into
the routed release layout. Release 1.2 folded that patch into ``rtl/``,
``tb/``, ``model/`` and ``tests/cases``, and the lock no longer held the
RTL. ``runs/fold_diff.txt`` shows the folded files equal to the patched copy
but for the testbench's cases folder. The procedures of the ECO stage that a
later ECO can use again stay in ``flow/eco_netlist.tcl`` (netlist comparison
by register and fan-in cone) and ``flow/eco_layout.tcl`` (database edits,
placement in fill gaps and incremental routing).

Release 1.3 changed the RTL after freeze for the reason given in the power
report of release 1.2. The two register-file wrappers and the top level
gained a clock gate ahead of each register-file clock pin, and no unit
changed. Release 1.4 changed the lane multiplier and the reciprocal's Newton
steps for the reason given in the start report of the 1.25 GHz grade
(``runs/grade_1g25_start.rst``). Their multiplier stages held paths of 17 to
22 logic cells at 0.800 ns against a budget of 16. Each stage now multiplies
by 6-bit pieces, all latencies are unchanged, and both units are proved equal
to their release 1.3.1 forms (``make prove-grade``).

5. Sources of the figures
=========================

The README's table of targets gives the figures of the release 2.0 layout.
Unless a row names another run, they come from run release-2.0 of the run
table (``runs/README.rst``), one ``make signoff`` on a clean checkout of
commit ``949a218``. That run signs the layout off at 0.909 ns
(``signoff/libourne_bf.toml``) and, for the 1.25 GHz grade, at 0.795 ns
(``signoff/libourne_bf_1g25.toml``). The figures of release 1.5 stand
beside those of release 2.0 in ``runs/release_2.0.rst``, section 2.

In the table's Check column, ``signoff`` marks a check of the sign-off
command. A ``make`` target marks a check of the project, which the same
``make signoff`` runs on the same layout. The files that hold the sign-off
figures of run release-2.0 are listed in the following table.

+--------------------------------------------+------------------------------------------+
| File                                       | Contents                                 |
+============================================+==========================================+
| ``runs/signoff.csv``                       | recorded figures of the sign-off checks  |
+--------------------------------------------+------------------------------------------+
| ``runs/signoff_release-2.0.txt``           | excerpt of the run at 1.1 GHz            |
+--------------------------------------------+------------------------------------------+
| ``runs/signoff_1g25_release-2.0.txt``      | excerpt of the run of the 1.25 GHz grade |
+--------------------------------------------+------------------------------------------+
| ``runs/libourne_bf_worst_paths.txt``       | worst paths at 1.1 GHz                   |
+--------------------------------------------+------------------------------------------+
| ``runs/libourne_bf_1g25_worst_paths.txt``  | worst paths of the 1.25 GHz grade        |
+--------------------------------------------+------------------------------------------+

The records that give further figures of releases 1.4 to 2.0 are listed
in the following table.

+-----------------------------+---------------------------------------------------------+
| File                        | Contents                                                |
+=============================+=========================================================+
| ``runs/release_1.4.rst``    | the run record of release 1.4: start report, changes,   |
|                             | figures at both grades and worst paths                  |
+-----------------------------+---------------------------------------------------------+
| ``runs/release_1.4.1.rst``  | the run record of release 1.4.1: the grade's sign-off   |
|                             | at 0.795 ns, its figures and the DRC draws              |
+-----------------------------+---------------------------------------------------------+
| ``runs/release_1.5.rst``    | the run record of release 1.5: spares, cost of the kept |
|                             | nets, figures at both grades, identity, equivalence     |
|                             | and DRC draws                                           |
+-----------------------------+---------------------------------------------------------+
| ``runs/release_2.0.rst``    | the run record of release 2.0: the weight exponent and  |
|                             | the roundings, their cost, figures at both grades,      |
|                             | identity, equivalence and DRC draws                     |
+-----------------------------+---------------------------------------------------------+
| ``runs/spares.txt``         | the spare clusters of release 2.0 and their distances,  |
|                             | generated by ``make spares-report``                     |
+-----------------------------+---------------------------------------------------------+
| ``runs/power.rst``          | the power at the workload of release 2.0 by group at    |
|                             | 1.1 GHz and at 0.795 ns, generated by ``make            |
|                             | power-baseline``                                        |
+-----------------------------+---------------------------------------------------------+
| ``runs/clock_gates.rst``    | the clock gates, their copies and the tree levels of    |
|                             | release 1.4 beside release 1.3.1, generated by ``make   |
|                             | clock-gates``                                           |
+-----------------------------+---------------------------------------------------------+

5.1 DRC coverage
----------------

The sign-off DRC runs the kit's deck on 44 of the die's 216 windows, drawn
by the command with a weight on signal wire. On the release 2.0 layout the
default draw of release-2.0 and four more draws (seeds 2, 8, 4 and 35, runs
drc-2.0-s2 to drc-2.0-s35) all passed and checked 142 of the 216 windows
(``runs/drc_release-2.0.txt``). On the release 1.5 layout the
default draw of release-1.5 and 16 more draws (``--seed N --only drc``, runs
drc-1.5-s1 to drc-1.5-s35) all passed. Together they checked 203 of the 216
windows, every window that a seed of 0 to 35 draws, and 77 of the 80 that
hold spare cells (``flow/drc_windows.py``, ``runs/drc_release-1.5.txt``).
The 13 left lie at the edges of the die or beside a macro with little or no
signal wire (``runs/release_1.5.rst``, section 6). The router's check covers
the whole die. On the release 1.4 layout 24 draws had checked 214 windows
(``runs/drc_release-1.4.txt``, ``runs/drc_release-1.4-b.txt``).

6. Commands
===========

Every make target of the project is listed in the following table.
``build/`` is a scratch folder and is not committed.

+--------------------------------+------------------------------------------------------+
| Command                        | Result                                               |
+================================+======================================================+
| ``make ci``                    | the test command of CI, in two lanes of four threads |
|                                | with a log for each part in ``build/ci/``: sign-off  |
|                                | lock, design, bench, coverage and mutants beside the |
|                                | model tests, synthesis through global placement with |
|                                | the floorplan check and its broken copies,           |
|                                | equivalence of the placed netlist and early          |
|                                | sign-off; it fails unless every part passed          |
+--------------------------------+------------------------------------------------------+
| ``make regression``            | the decided survivor, counter, datapath and grade    |
|                                | proofs with every counterexample check, and the      |
|                                | 1.25 GHz grade's testbench runs, phase sweeps, slot  |
|                                | bound and sign-off of the testbench at 0.795 ns, in  |
|                                | three lanes with a log for each part in              |
|                                | ``build/regression/``; run by ``make signoff``, it   |
|                                | fails if any part fails                              |
+--------------------------------+------------------------------------------------------+
| ``make synth``                 | netlist in ``build/synth/``                          |
+--------------------------------+------------------------------------------------------+
| ``make floorplan``, ``make     | layout stages in ``build/flow/``, each from the      |
| place``, ``make route``,       | saved database of the one before                     |
| ``make eco``                   |                                                      |
+--------------------------------+------------------------------------------------------+
| ``make ir-estimate``           | static drop of the grid of a saved stage, judged at  |
|                                | the floorplan                                        |
+--------------------------------+------------------------------------------------------+
| ``make gds``, ``make handoff`` | GDS, abstract LEF, Liberty per corner and mode,      |
|                                | netlists, SPEF, SDC of both modes, clock reports,    |
|                                | slice files and a manifest in ``build/handoff/``.    |
|                                | The abstract must keep the pins of release 1.1       |
|                                | (``flow/pins_release_1.1.tsv``).                     |
+--------------------------------+------------------------------------------------------+
| ``make view-check``            | the port arcs of the Liberty views against the block |
|                                | timed flat, at SS and FF in both modes (also run by  |
|                                | ``make handoff``)                                    |
+--------------------------------+------------------------------------------------------+
| ``make views-diff              | the port arcs of the views against those of an       |
| VIEWS_BEFORE=DIR``             | earlier hand-off                                     |
+--------------------------------+------------------------------------------------------+
| ``make integration-figures``   | the clock taps and the ``scan_en`` tree of the       |
|                                | hand-off views, as the integration notes give them   |
|                                | in sections 4.1 and 9.3                              |
+--------------------------------+------------------------------------------------------+
| ``make readin``                | the hand-off views read into a test top of four      |
|                                | instances and checked, timed in both modes at SS and |
|                                | FF                                                   |
+--------------------------------+------------------------------------------------------+
| ``make signoff``               | every stage from a clean checkout, the hand-off      |
|                                | views of both grades, the project's checks and the   |
|                                | whole sign-off run of each grade, 1.1 GHz first      |
+--------------------------------+------------------------------------------------------+
| ``make handoff-1g25``, ``make  | the views of the 1.25 GHz grade in                   |
| readin-1g25``                  | ``build/handoff_1g25``, and their read-in at 800 ps  |
+--------------------------------+------------------------------------------------------+
| ``make layout-identity``       | the synthesized and routed netlists, DEF and GDS of  |
|                                | the build against those of release 1.4               |
|                                | (``runs/layout_identity_release-1.4.txt``), run by   |
|                                | ``make signoff``                                     |
+--------------------------------+------------------------------------------------------+
| ``make grade-bench``, ``make   | the twelve testbench runs at 0.909 and 0.800 ns, and |
| grade-sweeps``                 | ``reset_core``, ``reset_apb``, ``reset_both`` and    |
|                                | ``commits`` at 0.800 ns over 43 ``pclk`` phases,     |
|                                | with the ``commits`` runs at 0.800 ns as listed      |
|                                | misses                                               |
+--------------------------------+------------------------------------------------------+
| ``make slot-bound``, ``make    | the update, weight job and slot lengths of the       |
| slot-bound-check``             | workload at D = 16 against the specification's       |
|                                | bounds at both periods, and the same test failing on |
|                                | copies with one drain cycle too many                 |
+--------------------------------+------------------------------------------------------+
| ``make prove-grade``, ``make   | the rebalanced lane and reciprocal proved equal to   |
| prove-grade-check``            | their release 1.3.1 forms at their boundary, cycle   |
|                                | for cycle, the reciprocal's form with the rounded    |
|                                | normalisation of release 2.0, and six broken copies  |
|                                | ending in counterexamples                            |
+--------------------------------+------------------------------------------------------+
| ``make equiv-netlists          | the synthesized netlist proved equal to another      |
| EQUIV_CANDIDATE=NETLIST``      | netlist, register by register, with scan held off    |
+--------------------------------+------------------------------------------------------+
| ``make equiv-release``         | release 1.3.1 synthesized again from ``96cf66a``,    |
|                                | and this release's synthesized netlist proved equal  |
|                                | to it register by register, clock gates read as      |
|                                | enables, but for the rebalanced stage registers that |
|                                | ``tools/equiv/release_1.3.1.txt`` lists with their   |
|                                | reasons. The netlist is then proved equal to its     |
|                                | RTL.                                                 |
+--------------------------------+------------------------------------------------------+
| ``make path-slack``            | setup slack of named paths on the final layout       |
|                                | (``PATH_LIST``), by default the ``pclk`` readback    |
|                                | path that ECO 1 lengthened                           |
+--------------------------------+------------------------------------------------------+
| ``make power-baseline``        | ``runs/power.rst`` from the sign-off runs of both    |
|                                | grades (``POWER_GRADES``, 909 and 795 ps), the       |
|                                | enables' duty in a workload run of the RTL at each   |
|                                | period and the slack of the register-file enables,   |
|                                | by group beside release 1.3.1                        |
|                                | (``runs/power_release-1.3.1.tsv``) with the notes of |
|                                | ``flow/power_notes.rst``. ``POWER_RANKED=1`` at one  |
|                                | grade estimates the changes still open and measures  |
|                                | those of the earlier release.                        |
+--------------------------------+------------------------------------------------------+
| ``make clock-gates``, ``make   | the clock gates by kind and unit, their fanout,      |
| picture-gates``                | placement and place in the tree against an earlier   |
|                                | layout (``GATES_BEFORE``), and a picture of the      |
|                                | clock nets with the gates marked                     |
+--------------------------------+------------------------------------------------------+
| ``make spares-report``,        | the spare clusters of the final layout with the      |
| ``make picture-spares``        | distance to the nearest register of each unit, the   |
|                                | nearest cluster to each register group that ECO 2    |
|                                | will change and the clusters near ``pclk``           |
|                                | registers, judged against 10 um                      |
|                                | (``runs/spares.txt``), and a picture of the layout   |
|                                | with the clusters marked                             |
+--------------------------------+------------------------------------------------------+
| ``make release-compare         | the sign-off figures of the build beside those of an |
| COMPARE_BEFORE=...``           | earlier release                                      |
+--------------------------------+------------------------------------------------------+
| ``make excerpts``              | the run excerpts of ``runs/`` from the log of ``make |
|                                | signoff``                                            |
+--------------------------------+------------------------------------------------------+
| ``make prove-mutants``         | equivalence proofs of surviving mutants (not in CI)  |
+--------------------------------+------------------------------------------------------+
| ``make prove-counters``,       | step proofs of ``SAMPLES``, ``SWAPS`` and ``TICKS``  |
| ``make prove-counters-check``  | from any state of their units, and counterexamples   |
|                                | of the same proofs on copies with survivors s2-92,   |
|                                | s3-1 and s3-29                                       |
+--------------------------------+------------------------------------------------------+
| ``make prove-survivors``,      | proofs of survivors s2-7, s2-19 and s2-90 of the     |
| ``make prove-survivors-check`` | review draws at their unit boundary, and the same    |
|                                | flows ending in counterexamples on caught mutants    |
|                                | and on the survivors without the rule each proof     |
|                                | rests on                                             |
+--------------------------------+------------------------------------------------------+
| ``make recip-sweep``, ``make   | the reciprocal against survivor s2-8 and a caught    |
| recip-case``, ``make           | mutant over every divisor, and the reseed run with   |
| recip-case-check``             | one of the 162 divisors at which s2-8 differs,       |
|                                | passing on the RTL and failing on s2-8 (the sweep    |
|                                | alone in ``make regression``)                        |
+--------------------------------+------------------------------------------------------+
| ``make prove-datapath``,       | proofs of survivors s5-8 (weight row index) and      |
| ``make prove-datapath-check``  | s5-102 (lane 0 round valid) at their unit boundary,  |
|                                | and the same flows ending in counterexamples on two  |
|                                | broken copies                                        |
+--------------------------------+------------------------------------------------------+
| ``make prove-survivors2``,     | proofs of survivors s3-12 (weight write-clock gate)  |
| ``make                         | and s4-26 (beam accumulate valid) and of the lane    |
| prove-survivors2-check``       | rule of ``lbf_sched``, with counterexamples on five  |
|                                | broken copies. The proof of s4-105 is undecided, so  |
|                                | the target fails, and ``make regression`` runs the   |
|                                | others.                                              |
+--------------------------------+------------------------------------------------------+

7. Open items and weaknesses
============================

The open items and known weaknesses of release 2.0 are given in the
following table.

+-------------------+------------------------------------------------------------------+
| Item              | State                                                            |
+===================+==================================================================+
| Register-file     | The kit has a typical Liberty view and no layout for the         |
| views             | register files. Their timing at SS and FF, their power and the   |
|                   | drop at their pins are estimates, and the GDS holds them as      |
|                   | empty cells.                                                     |
+-------------------+------------------------------------------------------------------+
| DRC coverage      | The sign-off deck runs on 44 of the die's 216 windows a draw. On |
|                   | the release 2.0 layout five passing draws checked 142 windows    |
|                   | (``runs/drc_release-2.0.txt``), and the other 74 were in no      |
|                   | draw. The whole die was not checked by the deck at once. The     |
|                   | router's check of the ``routing`` group covers it.               |
+-------------------+------------------------------------------------------------------+
| Spares and kept   | The 14 ps of setup slack lost in release 1.5 were not traced     |
| nets              | between the fixed clusters and the kept nets. The floorplan      |
|                   | check compares the spares with the spare stage's own plan, so a  |
|                   | plan and layout wrong in the same way would pass. ECO 2 is not   |
|                   | made, and the review's findings R3 to R6 and R9 and the plan's   |
|                   | S1, S4 and S5 wait for it (``doc/design_review.rst``, section    |
|                   | 6). The kept nets are held through placement only. A later stage |
|                   | that removed one would be found by the floorplan check of the    |
|                   | routed DEF, not prevented.                                       |
+-------------------+------------------------------------------------------------------+
| Weight exponent   | The probe check of case ``strong_user`` takes the largest        |
| checks            | exponent and the least ``q`` of each beam from the case's own    |
|                   | figures, because the testbench cannot see the weights, and a     |
|                   | regenerated case needs them again. Exponents above 19 are        |
|                   | reached by no case, and exponents of 16 and more only on an      |
|                   | inverse made indefinite on purpose (``doc/testbench.rst``,       |
|                   | section 10).                                                     |
+-------------------+------------------------------------------------------------------+
| Proofs of release | ``make prove-mutants-check`` fails: its reset search for mutant  |
| 2.0               | 0 used its whole 1,800 s without an answer, where release 1.5    |
|                   | found it at step 132 in 189 s. The cause was not found. The      |
|                   | target is not part of ``make regression``                        |
|                   | (``doc/testbench.rst``, section 4.9).                            |
+-------------------+------------------------------------------------------------------+
| Clock trunk rule  | Double spacing only, because M5 to M7 have no double-width rule. |
+-------------------+------------------------------------------------------------------+
| Mutant proofs     | Survivors 16 and 94 of the default draw and s2-7, s2-19, s2-90,  |
|                   | s3-12, s4-26, s5-8 and s5-102 of the draws with seeds 2 to 5 are |
|                   | proved equivalent at the boundary of their unit. The proofs of   |
|                   | s2-19 and s4-26 hold only with every core reset of at least the  |
|                   | specified 64 cycles, and that of s2-90 with the lane's           |
|                   | multipliers abstracted. The step to the whole block rests on     |
|                   | reading the RTL (``doc/testbench.rst``, sections 4.1, 4.5 and    |
|                   | 4.6).                                                            |
+-------------------+------------------------------------------------------------------+
| Update skip       | The diagonal leakage does not keep the inverse positive definite |
|                   | against every input. 17 chosen snapshots after a reseed drive    |
|                   | ``d`` negative. The block then skips the update and sets         |
|                   | ``UPDATE_SKIPPED``, as specified. With ``AUTO_RESEED`` set it    |
|                   | reseeds in the next slot by itself, and with it clear, software  |
|                   | must reseed.                                                     |
+-------------------+------------------------------------------------------------------+
| Release 1.1 items | Closed by release 1.2, which builds every net and cell from RTL. |
|                   | The 129 nets that the ECO 1 router moved without need, the ECO   |
|                   | stage's move check that was never seen to fail, and the two DRC  |
|                   | windows of new cells that no draw held no longer apply, and      |
|                   | ``make handoff`` writes the views of the release. The ``pclk``   |
|                   | readback path that ECO 1 lengthened has +918.1 ps of slack by    |
|                   | the flow's timer again (929.3 ps in release 1.0.1, 767.1 ps in   |
|                   | release 1.1), and the worst ``pclk`` setup slack is +896.4 ps at |
|                   | sign-off (``runs/release_1.2.rst``, section 4).                  |
+-------------------+------------------------------------------------------------------+
| Clock tree of     | A gate at every leaf cut the skew to 31.5 ps at SS, but two      |
| release 1.4       | registers now share less of their clock path, so the OCV of the  |
|                   | unshared part costs more. In run grade-g2 the lanes' first       |
|                   | stages lost about 10 ps of reconvergence credit, which synthesis |
|                   | at a higher derate made up (``runs/release_1.4.rst``, section    |
|                   | 3). One copy, ``clockgate$_251``, spans 20.14 um against the aim |
|                   | of 20 um. The ``pclk`` gates were not copied by region, and the  |
|                   | farthest ``pclk`` sink lies 35.8 um from its gate                |
|                   | (``runs/clock_gates.rst``). Clock buffers and gates draw 1.6 mW  |
|                   | more at 1.1 GHz than in release 1.3.1 (``runs/power.rst``).      |
+-------------------+------------------------------------------------------------------+
| 1.25 GHz grade    | The grade is signed off at 0.795 ns, not at 0.800 ns. At 0.800   |
|                   | ns the testbench's ``commits`` run, locked in this release,      |
|                   | fails on its count of the ``clk_core`` phases that its handshake |
|                   | requests meet. It wants five of eight, and while a ``pclk``      |
|                   | cycle is exactly five ``clk_core`` cycles every request meets    |
|                   | the same phase. Every other check of that run passes there, and  |
|                   | the 43 runs of ``make grade-sweeps`` meet all eight phases       |
|                   | together, as listed misses. At 0.795 ns the run passes on the    |
|                   | RTL and on both netlists. The phase sweeps run the RTL without   |
|                   | cell delays, and the gate-level runs of sign-off run the         |
|                   | netlists without delays.                                         |
+-------------------+------------------------------------------------------------------+
| Power figures     | The register files' figures rest on their typical view and the   |
|                   | adder of the specification. Activity comes from a run without    |
|                   | cell delays, so glitch power is left out, and logic is given to  |
|                   | a unit by its fan-out (``runs/power.rst``). The beam unit's      |
|                   | gates saved 0.02 mW of clock power against an estimate of 0.32   |
|                   | mW, because its enables are active in 68% of the cycles (the     |
|                   | reason is in ``flow/power_reasons.tsv``). They stay, since the   |
|                   | unit's logic fell by 0.49 mW with the multiplexers they          |
|                   | replaced. The view's energy on the address and data pins is not  |
|                   | in the sign-off figure.                                          |
+-------------------+------------------------------------------------------------------+
| Mutation draws 2  | Three survivors are open. s3-20 is bit 2 of ``headroom_q``,      |
| to 5              | reached only by an update whose written parts all lie in [-4,    |
|                   | 3], which two searches with the model did not reach (lowest 9).  |
|                   | s4-105 is ``operand_last`` of lane 1, whose proof is undecided,  |
|                   | so ``make prove-survivors2`` fails. s5-94 is ``wgt_wen`` after   |
|                   | reset, which needs the block's schedule. The payload survivors   |
|                   | s3-100, s3-101 and s3-103 are not caught by the handshake sweep, |
|                   | because under the clocks of the specification the core takes the |
|                   | payload before any later write can change it. s5-27 is set aside |
|                   | under the sign-off's rule for reads that no output uses. These   |
|                   | four rest on a reading of the RTL (``doc/testbench.rst``,        |
|                   | sections 4.5.3 and 4.6.2). The counter bits s2-92, s3-1 and      |
|                   | s3-29 are caught by step proofs of their units, not by a run.    |
|                   | The draws of release 1.4 (its default draw and seeds 2 and 3)    |
|                   | found no new survivor, and the proofs of these survivors were    |
|                   | moved onto the rebalanced RTL (``doc/testbench.rst``, sections   |
|                   | 4.7 and 4.8).                                                    |
+-------------------+------------------------------------------------------------------+
| Four-state check  | A lost reset on a register that is loaded in every cycle is      |
|                   | known again before its reset ends and is not seen.               |
+-------------------+------------------------------------------------------------------+
| Reset sweeps      | Every channel is swept under each reset and both together, and   |
|                   | under ``presetn`` every field of a command is observed. The      |
|                   | commit's ``LOAD_SHIFT`` is observed by no sweep, and the first   |
|                   | ``presetn`` commit sweep observes D and N only. Five of the six  |
|                   | status-channel copies pass every run, because another reset      |
|                   | covers the register, as argued from the RTL. A bounded formal    |
|                   | comparison did not decide them (``doc/testbench.rst``, sections  |
|                   | 6.5, 6.6 and 7).                                                 |
+-------------------+------------------------------------------------------------------+
| Read-in           | Checked by the router's checker alone. Shift mode is timed       |
|                   | through the models with the top's wires ideal, and the routed    |
|                   | top is timed in the functional mode. ``scan_en`` is a top port.  |
+-------------------+------------------------------------------------------------------+
| Wire length       | The growth of the wire length from release 1.2 to release 1.3    |
|                   | was not traced net by net. Release 1.4 routes 557,280 um against |
|                   | 563,068 um in release 1.3.1.                                     |
+-------------------+------------------------------------------------------------------+
