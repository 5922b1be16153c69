..  ==========================================================================
..  README.rst    ECO 1 patches and their targets
..  ==========================================================================

==========================
Libourne-BF ECO 1
==========================

1. Change
=========

ECO 1 makes release 1.1 of the block. It adds ``AUTO_RESEED``, bit 3 of
``CONTROL``, with which an update skipped for ``d < 2^11`` makes a reseed
pending for the next tick, and ``STATUS`` bit 11, which mirrors the core's
active ``AUTO_RESEED``. The behaviour and its cases are given in the
Libourne-BF block specification, section 5.5, and the registers in the
Libourne-BF interface, sections 4.4, 4.7 and 4.8. A block in which no
``CONTROL`` write has set bit 3 since the earlier of the last ``rst_core_n``
and the last ``presetn`` matches release 1.0 at every port and register.
The findings of the ECO 1 review and their fixes are listed in the
Libourne-BF design review, section 4.

The frozen sources are never edited. The change is kept as patches against
the release, which ``make`` applies to a copy in ``build/eco1/src``. The files
are listed in the following table.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``rtl.patch``              the RTL change, against the release ``rtl/``
``model.patch``            the reference model and a test of the new behaviour
``tb.patch``               the testbench checks of ``AUTO_RESEED``, against the
                           release ``tb/``
``cases/``                 the testbench cases of ``AUTO_RESEED``, copied into
                           the copy's ``tests/cases``
``auto_reseed_cases.py``   writes ``cases/`` with the model of the copy
``eco.mk``                 targets of the patched copy, included by the Makefile
``patched_design.py``      design file of the copy
``register_names.py``      release registers kept by name in a new netlist
=========================  =====================================================

2. Targets
==========

The targets are listed in the following table. ``eco1-source`` is stamped by
the content of its inputs, so it runs again only when a patch, a case or a
copied file changes.

====================  ==========================================================
Target                Result
====================  ==========================================================
``eco1-source``       ``build/eco1/src`` with ``rtl/``, ``tb/``, ``model/``,
                      ``tests/``, ``design.json`` and the skip snapshots of
                      ``formal/``, patched, with ``cases/`` added to its
                      ``tests/cases``, and ``build/eco1/design.json``, whose
                      sources, bench and model lie in the copy. It fails
                      when a hunk is rejected or lands with an offset or fuzz
``eco1-synth``        synthesis of the copy in ``build/eco1/synth``
``eco1-registers``    every register row of ``ECO1_RELEASE_REGISTERS`` (default
                      ``build/synth/registers.tsv``) unchanged in the record of
                      ``eco1-synth``, and the rows added
====================  ==========================================================

The layout targets are in ``layout.mk`` and are listed in the following
table. The run record of ECO 1 gives their results.

====================  ==========================================================
Target                Result
====================  ==========================================================
``eco1-layout``       the ECO stage on the routed release database, in
                      ``build/eco1/flow``, on ``ECO1_THREADS`` (4) threads
``eco1-gds``          the release GDS rule on the ECO's DEF
``eco1-checks``       scan flush, clock, slice, floorplan and Vt checks on
                      the ECO layout
``eco1-fourstate``    four-state reset simulation of the patched RTL and of
                      the ECO's routed netlist
``eco1-handoff``      the views of release 1.1 in ``build/eco1/handoff``, with
                      a manifest that names the start database
``eco1-readin``       the read-in of those views, with their own abstract
``eco1-views-diff``   their port arcs against those of ``build/handoff``
``eco1-signoff``      the ECO configuration's sign-off run, every check when
                      ``ECO1_GROUPS`` is empty
``eco1-picture``      the picture of the ECO region, ``runs/eco1_region.png``
``signoff-eco1``      the ECO part of ``make signoff``: checks, four-state,
                      hand-off and the whole sign-off run
====================  ==========================================================

A sign-off configuration of the patched block names ``build/eco1/design.json``
as its design. Its command-payload crossing must list ``u_cdc.hold_auto_reseed``
beside the other payload registers. The patched testbench reads its cases
from ``build/eco1/src/tests/cases``, because sign-off runs the bench from the
project root. A copy made with another ``ECO1_DIR`` needs ``+cases=DIR`` on
each run.

3. Patches
==========

3.1 RTL
-------

The RTL patch adds the registers of the following table, ``STATUS`` bit 11,
and no port or counter. ``libourne_bf.sv`` only connects the new signals, and
its three changed instance lists are realigned.

====================================  ========  ===============================================
Register                              Clock     Function
====================================  ========  ===============================================
``u_apb_regs.command_auto_reseed_p``  pclk      ``CONTROL`` bit 3, reset 0, read back
``u_cdc.hold_auto_reseed``            pclk      command payload, no reset
``u_cdc.command_auto_reseed``         clk_core  staged command, reset 0, the newer one stands
``u_sched.auto_reseed_q``             clk_core  active setting, loaded when a command is taken
``u_sched.auto_reseed_pending_q``     clk_core  set by a skip with the setting on, cleared by
                                                the next tick
``u_cdc.status_word_c[396]``          clk_core  active setting in the status sample, no reset
``u_cdc.status_mirror_p[396]``        pclk      ``STATUS`` bit 11, reset 0
====================================  ========  ===============================================

The pending flag joins the commanded reseed in ``reseed_now`` of
``lbf_sched``, so the slot rule, the reseed sequence and the weight job are
those of a commanded reseed. The active setting rides on top of the status
word, so every bit of the release word keeps its index and its register
name, and the status reset word is unchanged.

3.2 Model
---------

The model carries ``AUTO_RESEED`` in the command, the ``CONTROL`` readback
and ``STATUS`` bit 11, and a skip with it set makes the existing pending
reseed true. ``model/tests/test_auto_reseed.py`` plays the skip snapshots and
checks the reseed at the next tick, its absence with the setting off or set
too late, and each case of the specification's table that the model holds:
a merged commanded reseed, a clear, a disable, the setting cleared, a commit,
and the load from a window closed in the skip's own slot at ``LOAD_SHIFT`` 0
and 8. It also checks the ``STATUS`` mirror, the release probe against a
block given the same writes with bit 3 at 0, and that the first update after
a reseed does not skip at a load of 0 with full-scale snapshots.

3.3 Testbench
-------------

The testbench patch adds checks of ``AUTO_RESEED`` to five of the twelve
runs, after their release part: the cases of ``cases/`` in ``silent``,
``reseed`` and ``reset_core``, a bound asserted while they stream (``SKIPS``
never rises twice without ``UPDATES`` rising in between), two sweeps of a
``CONTROL`` write around the ticks of a skip in ``reseed``, ``rst_core_n``
with a reseed pending and the release probe in ``reset_core``, ``presetn``
with a reseed pending in ``reset_apb``, and both resets with a reseed
pending in ``reset_both``. The design file keeps its twelve plusargs. The
checks, their results and the wrong designs that each failed on are given in
the Libourne-BF testbench, section 8. ``python3 eco/auto_reseed_cases.py``
writes ``cases/`` after ``make eco1-source``, and ``--check`` compares them with
a fresh generation.

4. Results
==========

The runs of the following table were made on commit ``a260b42`` with the
patches of this folder applied by ``make eco1-source``.

==================================  =================================================================
Run                                 Result
==================================  =================================================================
Lint of the copy                    the same 23 warnings as the release RTL, none new
``pytest model/tests`` in the copy  51 passed, 17 of them new
``signoff run`` on a configuration  design 14 of 14 items, bench 16 of 16 items with all 12 runs
with ``build/eco1/design.json``,    BENCH PASS, with ``AUTO_RESEED`` left 0. Figures: sample 16
``--only design,bench -j 4``        cycles, latency 25 to 25, update 107 cycles on 2 lanes
(``build/eco1-bench``)
``make fourstate`` with the four    FOURSTATE PASSED, 196 registers known, ``STATUS`` 00000004
patched files replaced
Scratch case, not kept              with ``AUTO_RESEED`` set from the start, the skip snapshots and
                                    40 ticks of traffic played on the copy's RTL matched the
                                    patched model (BENCH PASS), ``STATUS`` reading 00000815 after
                                    the skip. The release RTL stopped at 20 errors (``STATUS``
                                    and ``CONTROL`` readback, then the beams after the reseed)
``make eco1-registers``             REGISTER NAMES PASSED: 11794 release rows unchanged, 7 rows
                                    added
==================================  =================================================================

The runs of the following table were made with ``tb.patch`` and ``cases/``
as well, on the working tree at commit ``070ee25``.

====================================  ===============================================================
Run                                   Result
====================================  ===============================================================
Bench (``build/eco1-bench-tb``)       ``signoff run build/eco1/libourne_bf_eco1.toml --only
                                      design,bench -j 4``: design 14 of 14 items, bench 16 of 16
                                      items with all 12 runs BENCH PASS, 11.6 s of CPU time and
                                      2,059 us of simulated time (1,842 us in the release part),
                                      figures unchanged
Coverage (``build/eco1-bench-cov``)   the same with ``coverage``: 99.71% of lines and 99.46% of
                                      branches, every line and branch of the RTL patch reached
Bench by hand                         the five runs with the checks pass from random register
                                      states (``+verilator+rand+reset+2``, seeds 1 to 3) and in the
                                      simulator
``pytest model/tests`` in the copy    50 passed, ``test_case_set`` failed (section 6)
``auto_reseed_cases.py --check``      CASES MATCH: 3 cases
====================================  ===============================================================

Synthesis of the copy and of the release sources gave the figures of the
following table. The release sources, synthesized from a copy in ``build/``,
gave a netlist identical to the release one.

======================  ==========  ==========  ========
Figure                  Release     ECO 1       Change
======================  ==========  ==========  ========
Cells                   62,929      63,353      +424
Registers               11,773      11,780      +7
Area (um2)              9,692.4     9,710.8     +18.4
Slack of the estimate   +4 ps       +13 ps      \-
======================  ==========  ==========  ========

Most of the 424 cells are not the change. The unit build moved units that
the patch does not touch by similar amounts (``u_sched.u_update_ctrl`` +161
cells, ``u_cov_acc`` +49, ``u_sched.u_weight_ctrl`` +22), while
``lbf_sched`` without its units lost 18. In the flat netlist, 12 cells drive
the new registers and nothing else (AO32x1 four times, NOR2x1 twice, three
inverters, AO33x2, OA222x2 and OA22x2). Three existing cones take one new
input each: the readback of ``CONTROL`` bit 3, the readback of ``STATUS`` bit
11 and the reseed decision of the slot. These gates and the 7 registers are
the size of the change on the routed database, and the synthesis delta is
not.

5. Checks seen failing
======================

Each check written for ECO 1 was run once on a bad input, and so were the
four-state check and the scratch case for ``STATUS`` bit 11. The results are
given in the following table.

======================  ==========================================  ==========================================
Check                   Bad input                                   Result
======================  ==========================================  ==========================================
``eco1-source``         ``rtl.patch`` with one context line         ``1 out of 3 hunks FAILED``, then
                        changed (``ECO1_PATCHES`` pointed at the    ``FAILED: ... does not apply cleanly``,
                        copy, ``ECO1_DIR`` at a scratch folder)     make exit 2, no copy left
``eco1-source``         ``rtl.patch`` with its first hunk moved     ``Hunk #1 succeeded at 35 (offset -2
                        by 2 lines                                  lines)``, then the same failure
``patched_design.py``   a copy without ``rtl/lbf_cdc.sv``           ``FAILED: the design file would name
                                                                    missing paths``, exit 1, no file written
``register_names.py``   the patched record with                     ``REGISTER NAMES FAILED: 1 problems``,
                        ``u_sched.enabled_q`` renamed               exit 1
``register_names.py``   a record of 100 rows, one with 5 fields     the short row and 11,696 missing rows
                                                                    reported, exit 1
``register_names.py``   a record that does not exist                exit 1 with the file error
``test_auto_reseed``    the release model                           11 of 17 tests failed
``test_auto_reseed``    the patched model without the ``STATUS``    ``test_status_mirrors_active_setting`` and
                        mirror                                      ``test_skip_reseeds_at_next_tick`` failed
``test_auto_reseed``    the patched model with ``AUTO_RESEED``      3 tests failed, among them
                        kept once set                               ``test_probe_leaves_no_trace``
``fourstate``           the copy with the reset of                  ``u_cdc.status_mirror_p unknown after
                        ``u_sched.auto_reseed_q`` removed           reset``, ``STATUS`` 00000X04,
                                                                    FOURSTATE FAILED, make exit 2
Scratch case            the copy's RTL before ``STATUS`` bit 11     BENCH FAIL 2 errors, ``STATUS`` read
                                                                    00000015 where 00000815 was expected
Testbench checks        the release RTL and eight copies of the     every check failed on one of them, as the
                        patched RTL with one change each            Libourne-BF testbench, section 8.4, gives
``auto_reseed_cases``   ``cases/`` with one digit changed, and the  ``FAILED: committed cases differ``, and
                        release model                               ``FAILED: ... has no AUTO_RESEED``, exit 1
======================  ==========================================  ==========================================

6. Open points
==============

* ``test_case_set`` of the copy's model tests failed on the copy while
  ``cases/`` added three folders that the release generator's list lacks.
  The model patch now admits the ECO's own cases, each marked by its
  generator, and all 51 model tests of the copy pass; ``make ci`` runs them
  (``ci-eco1``).
* The checks of ``tb.patch`` ran on the synthesized netlist in sign-off's
  gate-level check of run release-1.1, which passed. The mutation check of
  the same run drew no mutant in the new slot rule (run record of ECO 1,
  section 7).
* The four-state check sees the core's setting only through ``STATUS`` bit
  11. It does not watch ``u_apb_regs.command_auto_reseed_p``,
  ``u_cdc.command_auto_reseed`` or ``u_sched.auto_reseed_pending_q``.
