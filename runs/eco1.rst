..  ==========================================================================
..  eco1.rst    Run record of ECO 1 on the routed layout
..  ==========================================================================

======================================
Run record: ECO 1 on the routed layout
======================================

ECO 1 adds ``AUTO_RESEED``, bit 3 of ``CONTROL``, to the signed-off release
1.0. The change is laid into the routed release database
(``build/flow/final.odb``) by the stage ``make eco1-layout``
(``flow/eco1.tcl``), which moves no release cell, and the result is judged
by its own sign-off configuration, ``signoff/libourne_bf_eco1.toml``. The
runs of this record are listed in the following table.

=================  =====================================================  ==========================
Run                Command                                                Result
=================  =====================================================  ==========================
release-timing     ``signoff run signoff/libourne_bf.toml --only timing   8 checks passed
                   -j 4`` on the release layout
eco1-a             ``make eco1-layout``, first version of the stage       layout written, 0 DRC
signoff-eco1-a     ``signoff run ... --only frozen,equiv,timing,goals``   frozen, equiv, parasitics,
                   on eco1-a                                              electrical and goals failed
eco1-b             ``make eco1-layout`` after the fixes of section 5      layout written, 0 DRC
signoff-eco1-b     ``make eco1-signoff`` on eco1-b (frozen, equiv,         13 checks passed
                   timing, placement, bench, goals)
eco1-checks-b      ``make eco1-checks`` and ``make eco1-fourstate`` on    every check passed
                   eco1-b
release-1.1-a      ``make signoff`` on a clean checkout of ``5ed3e2d``    release SIGNOFF PASS; ECO
                                                                          29 checks passed, record
                                                                          failed (no recorded row)
record-eco1        ``signoff run signoff/libourne_bf_eco1.toml            SIGNOFF PASS, 20 figures
                   --record -j 8`` on the layout of release-1.1-a         written to
                                                                          ``runs/signoff.csv``
drc-eco1-2,        ``signoff run ... --only drc --seed 2`` and            both passed
drc-eco1-3         ``--seed 3`` on the same layout
release-1.1        ``make signoff`` on a clean checkout of ``0b410e0``    release and ECO SIGNOFF
                                                                          PASS, every project check
                                                                          passed
readin-8           ``make eco1-readin`` on the build of release-1.1       every check passed, both
                                                                          modes
release-check-1.1  ``signoff run signoff/libourne_bf_eco1.toml            SIGNOFF PASS, a release
                   --release -j 8`` on the build of release-1.1           run
drc-eco1-4 to      ``signoff run ... --only drc --seed 4`` to ``9`` on    all six passed
drc-eco1-9         the build of release-1.1
=================  =====================================================  ==========================

The ECO layouts of release-1.1-a and release-1.1 are the same: their final
DEF files have the same sha256, as have their release DEF files, so the
stage repeats exactly on the pinned thread count. Figures of the release
are those of run release-1.0.1 (``runs/release_1.0.1.rst``) where not marked
otherwise, from the same DEF. Figures of the ECO in sections 1 to 3 are
from the stage of release-1.1, which gave the counts of eco1-b to the last
digit, and in sections 4 to 6 from the runs named there.

1. Netlist change
=================

The patched sources are synthesized by ``make eco1-synth`` into
``build/eco1/synth`` (63,353 cells, 11,780 registers). The stage compares
every register input, clock-gate enable, macro input and output port of that
netlist with the release synthesis. A point is changed when its cone reads a
new register or computes another function. Functions are compared by
simulation over the register outputs and ports, since the new synthesis
builds many unchanged cones anew. Every changed point of ECO 1 reads a new
register. The stage also checks that each point it leaves alone computes the
same in the routed netlist as in the release synthesis.

The new registers are given in the following table, by their RTL names
(the cells add the kind that synthesis appends, such as ``$_DFFE_PP_``).
Each is a scan flop (``SDFHx1``) on the nearest leaf net of its clock, and
is stitched into the chain of its clock just before the scan flop named.

====================================  ========  ========================  =======================================
Register                              Clock     Leaf net                  Before scan flop
====================================  ========  ========================  =======================================
``u_apb_regs.command_auto_reseed_p``  pclk      clknet_leaf_21_pclk       ``u_cdc.hold_load_min[2]``
``u_cdc.hold_auto_reseed``            pclk      clknet_leaf_22_pclk       ``u_apb_regs.g_steer[3].beam1_word[1]``
``u_cdc.status_mirror_p[396]``        pclk      clknet_leaf_36_pclk       ``u_cdc.status_mirror_p[6]``
``u_cdc.command_auto_reseed``         clk_core  clknet_leaf_144_clk_core  ``u_cdc.commit_steer0[120]``
``u_cdc.status_word_c[396]``          clk_core  clknet_leaf_145_clk_core  ``u_cdc.win_word_c[82]``
``u_sched.auto_reseed_pending_q``     clk_core  clknet_leaf_23_clk_core   ``u_cdc.status_word_c[15]``
``u_sched.auto_reseed_q``             clk_core  clknet_leaf_143_clk_core  ``u_cdc.commit_steer0[89]``
====================================  ========  ========================  =======================================

Thirteen release registers take a new cone: ``apb_prdata[3]`` and
``apb_prdata[11]`` (the readback of ``CONTROL`` and ``STATUS``), and in
``u_sched`` the slot rule's ``reseed_start_q``, ``update_start_q``,
``inv_valid_q``, ``edge_pending_q``, ``weight_pending_q``, and
``countdown[4:0]`` and ``swap_pending`` of the weight control.

Of the cones, 72 nets are found in the routed layout, by truth table where
a net has at most 14 inputs, by random patterns where its cone holds no rare
net, or by structure. The other 156 gates are copied under the prefix
``eco1_``, and 48 release gates that then drive nothing are removed. The
copies outnumber the few gates that the change itself needs, because the
new synthesis built the read multiplexer and the slot rule with other
intermediate nets than the release, which the layout does not hold.

2. Placement
============

The new cells stand in the northern half of the die, with their centres
between x = 42 and 127 um and y = 70 and 111 um. Of the 163, 76 stand
nearest to a ``u_apb_regs`` register, 70 to a ``u_cdc`` register, 14 to a
``u_sched`` register and 3 to others. The cells added are counted by kind
in the following table.

======================================  =====
Kind                                    Cells
======================================  =====
Scan flops (SDFHx1)                     7
AND, OR, NAND and NOR gates             75
AO, OA, AOI and OAI gates               50
Inverters                               31
Total                                   163
======================================  =====

The fillers in a window of 3 um either side and two rows above and below
the starting place of each new cell are taken out, every other cell is
locked, and the placer legalizes the new cells alone. 675 release fillers
gave way, the others were put back, and 338 fillers (``eco1_FILLER_*``)
close the gaps. The stage then checks that every other release cell stands
where it stood. The picture shows the new gates (green) and registers
(yellow).

.. image:: eco1_region.png
   :alt: Cells added by ECO 1 in the region x 39 to 130 um, y 67 to 117 um

The report ``build/eco1/flow/eco1.rpt`` lists each cell with its place, the
fillers removed, the nets routed again and the timing of the touched ends.

3. Routing and timing
=====================

The wires of the 446 nets whose pins changed are removed, global routing
is updated on them, and the detailed router routes them. It ended with 0
violations, and no DRT-1231 was seen. Fill, extraction and GDS follow the
release finish.

Sign-off counts 575 rerouted nets: 163 new, 48 removed and 364 with other
wiring. A comparison of the two DEF files shows that 129 of the 364 are
nets that the stage did not touch, whose wires the router moved to make
way, among them the clock leaf ``clknet_leaf_9_pclk``.

The stage times the 34 touched ends (new and changed registers, and the
scan inputs around the new flops) and repairs those that fail setup or come
within 3 ps of hold. In eco1-b none needed it:

.. code-block:: text

   touched end points: 34
     corner     setup_ps    hold_ps
     slow         117.55      59.93
     fast         517.44      19.90

In eco1-a ``command_auto_reseed_p/D`` missed hold by 6.58 ps at the fast
corner, and three buffers (``eco1_hold*``) were added. In eco1-b, where the
new gates join the outputs of the port buffers, it meets hold without
them.

4. Results against the release
==============================

The figures of the following table compare release 1.0.1 (run
release-1.0.1, whose figures the release part of release-1.1 gave again to
the last digit) with the ECO layout. Sign-off figures of the ECO are from the
ECO part of run release-1.1. The earlier runs release-timing and
signoff-eco1-b gave the same figures where they measured them.

====================================  ==============  ==============
Figure                                Release 1.0.1   ECO 1 (1.1)
====================================  ==============  ==============
Setup slack, func SS                  +29.4 ps        +29.4 ps
Setup slack, shift SS                 +511.3 ps       +511.3 ps
Hold slack, func SS                   +15.2 ps        +15.2 ps
Hold slack, func FF                   +8.3 ps         +8.4 ps
Worst pclk setup slack, func SS       +914.7 ps       +787.2 ps
Mean clk_core arrival, SS, sign-off   201.6 ps        201.4 ps
Clock skew, sign-off                  24.8 ps         24.6 ps
clk_core insertion, check-clocks      211.4 / 158.6   211.5 / 158.8
(SS / TT / FF)                        / 129.4 ps      / 129.5 ps
clk_core skew, check-clocks           22.5 / 21.0     22.5 / 21.1
(SS / TT / FF)                        / 22.0 ps       / 22.1 ps
Clock pins of clk_core                10,060          10,064
Static drop, VDD / VSS                1.27% / 1.00%   1.27% / 1.00%
DRC markers judged                    0               0
Violations of the router's check      0               0
Power at the workload, TT             63.735 mW       63.746 mW
Cell area                             10,691.3 um2    10,702.7 um2
Utilization                           54.4%           54.5%
Placed cells                          72,141          72,256
Scan flops in 8 chains                11,773          11,780
Wire length                           583,570 um      586,556 um
Lines and branches covered            99.71% /        99.71% /
                                      99.45%          99.46%
Mutants caught                        29 of 30,       29 of 30,
                                      19 of 20        19 of 20
====================================  ==============  ==============

The worst ``pclk`` path now runs from ``apb_paddr[11]`` through 23 cells, of
which several are new gates of the ECO, to ``apb_prdata[3]``, the readback
of ``CONTROL`` with the new bit (``runs/eco1_worst_paths.txt``). The copies
are the small cells that synthesis of the patched sources chose, placed in
the free sites near the logic, so the path is 122.8 ps longer than the
release's worst, with 787.2 ps still to spare. The clk_core paths are not
touched: the three worst setup paths and the worst hold paths are those of
release 1.0.1.

The chains 2, 3 and 7 grow by 2, 2 and 3 flops, to 1,438, 1,437 and 1,726.
Chain 7 now holds an even number of flops, so its ``scan_out`` no longer
inverts. The new chain report is ``build/eco1/flow/scan_chains.rpt``.

The DRC of sign-off runs the deck on 44 of the die's 216 windows a draw. The
new cells stand in 19 windows. The draw of release-1.1 (the same windows as
that of release-1.1-a) covered 9 of them, and the eight draws drc-eco1-2 to
drc-eco1-9 brought that to 17, all without a judged marker; the nine draws
together checked 175 of the 216 windows. Two windows that hold new cells,
at x 40 to 50 um and y 90 to 100 um, and x 80 to 90 um and y 100 to 110 um,
were not checked by the deck; the
router's own check found no violation anywhere. The windows were read from
the window files of each run by the extent of their M2 and M3 shapes.

5. Sign-off
===========

Run signoff-eco1-a failed four checks and the goals:

.. code-block:: text

   FAIL  frozen   fail listed: 630 frozen.except names that match no change: FILLER_258_1299, ...
   FAIL  equiv    fail registers: 1 of 11780 registers' next states differ from the
                  synthesised netlist: u_apb_regs.command_auto_reseed_p
   FAIL  electrical  fail port_buffers: 6 ports meet logic with no buffer or pad between:
                  apb_paddr[2], apb_paddr[3], apb_paddr[4], apb_paddr[5], apb_pwdata[3] and 1 more
   FAIL  parasitics  fail SS: 10 of 77092 loaded nets have no or partial parasitics
                  (unrouted or open?): _000145_, _001189_, clknet_leaf_145_clk_core, ...
   ERROR goals    error bench_sample_cycles: this run measured no figure bench_sample_cycles

The causes and fixes were these.

* ``frozen``: the frozen check does not count fillers, so the fillers that
  gave way must not be listed. ``except`` now holds the 48 removed gates
  alone.
* ``equiv``: two nets of the cone of ``command_auto_reseed_p`` had been
  matched to release nets by random patterns alone, while their cones held
  rare decode nets (one of them with 10 ones in 49,152 patterns), behind
  which a difference can hide. A match by random patterns now needs cones in which no net is
  rare (under 64 ones or zeros), and those two nets are copied instead.
* ``electrical``: new gates were joined to input ports ahead of the release
  port buffers. They now join the buffer outputs.
* ``parasitics``: the two new registers with a bit index were created with
  plain brackets in their names, where the release names escape them. The
  ten nets without parasitics were those on their pins. New names are now
  escaped, and every net has its parasitics.
* ``goals``: the goals of the locked limits need the figures of bench and
  placement, which now run beside the ECO's checks.

Run signoff-eco1-b passed all 13 checks that it ran, among them the 14
goals. The goals of the ECO and their reasons stand in the configuration.

The whole runs followed. In release-1.1-a, a clean-checkout ``make
signoff``, the ECO configuration passed 29 checks and failed ``record``
alone, because ``runs/signoff.csv`` held no row for it:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for libourne_bf_eco1: run once with --record, and commit it

Run record-eco1 ran the configuration with ``--record`` on the same layout
(SIGNOFF PASS) and wrote its 20 main figures, which were committed. Run
release-1.1, a clean-checkout ``make signoff`` of ``0b410e0``, which holds those rows, ended
SIGNOFF PASS on both configurations, with 29 and 30 checks passed (the ECO adds ``frozen``), and every project
check passed (``runs/signoff_release-1.1.txt`` and
``runs/signoff_eco1_release-1.1.txt``). Run release-check-1.1 then ran the
ECO configuration with ``--release`` on the same build and ended SIGNOFF
PASS, marked a release run. The goals measured in release-1.1 are given in
the following table, and equal those of signoff-eco1-b.

================  ==============  ========
Goal              Bound           Measured
================  ==============  ========
cells_added       at most 163     163
cells_removed     at most 48      48
cells_resized     at most 0       0
cells_moved       at most 0       0
nets_rerouted     at most 892     575
setup_slack_ns    at least 0.029  0.029443
hold_slack_ns     at least 0.008  0.008382
clock_latency_ns  at most 0.2036  0.20144
clock_skew_ns     at most 0.0268  0.02463
================  ==============  ========

The checks of the patched copy in sign-off were these: ``equiv`` proved all
11,780 registers, 101 outputs and 606 macro inputs of the ECO layout equal
to the synthesis of the patched sources; ``gatesim`` passed the twelve runs
of the patched bench on the synthesized netlist from four start states;
``mutants`` drew the mutants of the release draw at their new line numbers,
with one exchanged for a mutant of the changed ``STATUS`` read, which was
caught; ``frozen`` found no change of pins, pin order, outline or placement
but the 48 gates listed.

6. Project checks
=================

``make signoff`` runs the release checks on the ECO folder
(``make eco1-checks``) and the four-state simulation on the patched RTL and
on the ECO's routed netlist (``make eco1-fourstate``). All passed in
release-1.1:

.. code-block:: text

   SCAN FLUSH PASSED: 8 chains, 11780 flops, 1790 shifts (2 s)
   CLOCK CHECK PASSED: func, 10064 clock pins, 10 on register files
   CLOCK CHECK PASSED: shift, 10064 clock pins, 10 on register files
   slice check: 1443 registers, 0 moved, 0 missing
   FLOORPLAN CHECK PASSED: build/eco1/flow/final.def
   VT CHECK PASSED: SLVT 0.0% of 72256 cells, limit 28.0%
   FOURSTATE PASSED: no unknown or wrong output in 302 pclk cycles after reset, 196 registers known
   FOURSTATE NETLIST PASSED: no unknown or wrong output in 302 pclk cycles after reset, 209 registers known (2 s)

The floorplan check runs as ``check-floorplan`` on the ECO's final DEF,
which is what ``check-floorplan-final`` does. The netlist mode of the
four-state check (Libourne-BF scan and reset checks, section 3) knows 209
registers in the ECO netlist, where the RTL mode samples 196. The scan
flush shifted through every chain of the ECO netlist, chain 7 now
non-inverting.

The stage's own checks were seen to fail on bad inputs. A start database
with one gate before ``u_beam.data_valid`` changed from AND2 to OR2 stopped
the stage with ``routed netlist and release synthesis differ:
u_beam.data_valid/D differs ...``. An empty chain report stopped it with
``holds no chain report``. The trace of the new chain report failed once on
the release chains (``scan chain 2 has 0 successors after 648 flops``)
while it did not follow ``CKINV`` cells, which are now followed.

The hand-off of the ECO database (``make eco1-handoff``, inside ``make
signoff``) passed its SDC, clock-report, view and abstract checks, and its
abstract is byte for byte that of release 1.0.1. Run readin-8 read its views
into the test top, and every check passed in both modes. What changed for
the top is given in the integration notes, section 13.

7. Open items
=============

* The router moved the wires of 129 nets that the stage did not touch,
  one clock leaf among them. Their timing is in the sign-off figures above,
  but the wires are not those of the release.
* The stage's check that every release cell stands where it stood was not
  seen to fail. Sign-off's ``frozen`` placement item and the
  ``cells_moved`` goal judge the same on their own, and both passed.
* Two of the 19 DRC windows that hold new cells were not in any of the nine
  draws run on the ECO layout (section 4).
* The mutation draw of the ECO configuration holds one mutant on a line
  that the ECO changed and none in the new slot rule of ``u_sched``. The new
  logic is covered by the directed checks of the test plan, section 8, each
  seen to fail on the release RTL or a broken copy, and not by mutants.
* The worst ``pclk`` path lost 127.5 ps of slack through the copied gates
  (section 4); it still has 787.2 ps.

8. Reproducing
==============

The runs are made from the project root with the following commands.
``make signoff`` builds the release and the ECO from a clean checkout and
runs every check of both.

.. code-block:: text

   make signoff                    # release-1.1-a, release-1.1
   make eco1-readin                # readin-8
   make eco1-views-diff eco1-picture
   signoff run signoff/libourne_bf_eco1.toml --record -j 8 --out build/signoff-eco1-record
   signoff run signoff/libourne_bf_eco1.toml --only drc --seed 2 -j 4 --out build/signoff-eco1-drc2
   signoff run signoff/libourne_bf_eco1.toml --only drc --seed 3 -j 4 --out build/signoff-eco1-drc3
   # drc-eco1-4 to drc-eco1-9: the same with --seed 4 to 9, each with its own --out
   signoff run signoff/libourne_bf_eco1.toml --release -j 8 --out build/signoff-eco1-release
   make excerpts RUN=release-1.1 ECO1_READIN_LOG=build/make_eco1_readin.log \
     ECO1_RELEASE_LOG=build/signoff_eco1_release.log ECO1_RELEASE_DIR=build/signoff-eco1-release

The earlier runs of the stage were made with these commands.

.. code-block:: text

   make eco1-layout eco1-gds
   make eco1-checks eco1-fourstate eco1-picture
   make eco1-signoff ECO1_SIGNOFF=build/signoff-eco1-b
   signoff run signoff/libourne_bf.toml --only timing -j 4 --out build/signoff-release-timing
