..  ==========================================================================
..  release_1.3.rst    Run record of release 1.3
..  ==========================================================================

=====================================
Run record: release 1.3
=====================================

1. Change
=========

Release 1.2 drew 64.28 mW at the workload, and 29.6 mW of it went into the
ten register-file clock pins, which toggled in every ``clk_core`` cycle
while their ports were idle 73% to 99% of the time (``power.rst`` of
release 1.2). Release 1.3 gates those clocks and the clocks of the
seldom-loaded registers, on the floorplan, pins, grid, slices, scan plan
and stage scripts of release 1.2.

* Each register-file wrapper places an ``lbf_clock_gate`` (kit ICG, test
  enable ``scan_en``) ahead of ``rclk``, enabled by ``ren``, and one ahead
  of ``wclk``, enabled by ``wen``. The read port of ``u_wgt_mem`` is active
  in 97% of the cycles, and its gate was kept because the estimate of
  release 1.2 still gave it 0.08 mW of saving. It measured 0.07 mW.
* Synthesis replaces the enable multiplexers of the registers of
  ``u_sched`` (but not the weight engine, whose gates would have cost more
  than they saved), ``u_cdc``, ``u_ingress``, ``u_cov_acc`` and ``u_beam``
  by ICG gates of at least 8 bits. It put in 536 gates for 6,248 register
  bits, 8 to 12 a gate, and found no enable late. The scan swap of the
  layout joins their test pins, which synthesis ties low, to ``scan_en``.
* The four RTL gates of release 1.2 stay. The sign-off configuration holds
  the goal of at most 40.0 mW at the workload. No timing exception was
  added.

The specification, section 10, gives for each register file why the gates
change no output.

2. Runs
=======

The runs of release 1.3 are given in the following table. Each was made on
a clean checkout with an empty build folder, but for the equivalence, which
ran on the working build of the same sources.

===================  ===========  ==============================================
Run                  Sources      Result
===================  ===========  ==============================================
power-1.3-draft      ``565654d``  ``signoff run --only power`` on the first
                                  layout: 33.994 mW
release-1.3-a        ``565654d``  ``make signoff``: every project check passed,
                                  sign-off failed ``record`` alone, on the
                                  power, the cell counts and area, the wire
                                  length and the timed and excepted endpoints
record-1.3           ``565654d``  ``signoff run --record`` on the same build:
                                  SIGNOFF PASS, 28 checks, 8 figures changed,
                                  committed in ``db07925``
release-1.3          ``db07925``  ``make signoff``: SIGNOFF PASS with 29 checks,
                                  the power goal met, every project check
                                  passed
release-check-1.3    ``db07925``  ``signoff run --release`` on the build of
                                  release-1.3: SIGNOFF PASS with 29 checks,
                                  marked a release run
readin-10            ``db07925``  ``make readin`` on the views of release-1.3:
                                  every check passed in both modes
equiv-1.2            ``565654d``  ``make equiv-release``: equivalent
                                  (section 5)
power-1.3            ``db07925``  ``make power-baseline`` on the build of
                                  release-1.3: ``power.rst``
gates-1.3            ``db07925``  ``make clock-gates`` and ``make
                                  picture-gates`` on the same build:
                                  ``clock_gates.rst``
drc-1.3-2,           ``db07925``  ``signoff run --only drc --seed 2`` and ``3``
drc-1.3-3                         on the release-1.3 layout: both passed; with
                                  the draw of release-1.3 they checked 104 of
                                  the 216 windows
===================  ===========  ==============================================

Between ``565654d`` and ``db07925`` no input of synthesis or of a layout
stage changed, and the synthesized netlist and the final DEF of both runs
have the same sha256. The abstract is byte for byte that of release 1.2,
and the hand-off's pin check passed against the pin list of release 1.1.

3. Against release 1.2
======================

``make release-compare`` wrote the sign-off figures of release-1.3 beside
those of release-1.2 (``release_compare.rst``, included below).

.. include:: release_compare.rst

The figures that are worse than in release 1.2 are explained from the
reports as follows.

* The ``clk_core`` skew at SS grew from 24.8 ps to 41.8 ps and the
  insertion from 218.0 ps to 246.8 ps, with similar growth at TT and FF.
  The tree builder placed the register-file gates and the ``clk_core``
  synthesis gates at the leaf level, four buffers below the port, and gave
  every free sink a fifth buffer (``clock_gates.rst``, section 4). The gate
  in the path adds its own delay, and the gates of spread registers drive
  small trees of their own.
* The worst setup path moved from the reciprocal, whose worst slack rose
  from +21.2 ps to +45.5 ps, to lane 1, from ``operand_b_re[17]`` into
  ``part_high[139]``. That path had +45.9 ps in release 1.2 and has
  +32.0 ps now. The flow's timer, on both final layouts, gives it 38.9 ps
  and 25.1 ps. It puts the launch clock 25.7 ps later (219.4 to 245.1 ps,
  through the lane gate), the data path 19.8 ps longer and the capture
  clock 13.0 ps later, with a larger credit for the clock path that launch
  and capture share through the lane gate.
* The setup slack of the shift mode fell by 76.6 ps at SS, to +483.7 ps.
  Its worst path is in both releases the 909 ps bound from the ``pclk``
  reset synchronizer's output ``u_apb_rst.rst_n`` to the first stage of its
  copy in ``clk_core``, ``u_cdc.u_sync_apb_rst.meta``. The synchronized
  reset drives more pins in release 1.3 (7, 16 and 23 on its first three
  nets, against 1, 11 and 10), and its path is 85.2 ps longer (400.9 ps
  against 315.7 ps).
* Hold slack fell by up to 3.7 ps (shift mode, TT) and stays at +7.9 ps or
  more in every mode and corner.
* The worst ``pclk`` setup slack fell from +896.4 ps to +823.8 ps. The path
  runs from ``apb_paddr[11]`` to ``u_apb_regs.apb_prdata[30]``, and its data
  path is 1,011.5 ps through 25 cells against 930.4 ps through 22 on the
  worst path of release 1.2, with the APB read multiplexer placed again
  (``libourne_bf_worst_paths.txt``).
* The clock gates draw 0.725 mW against 0.021 mW, 550 gates against 4. They
  replace the leaf power that the clock buffers had carried, and the tree
  buffers fell by 1.698 mW (``power.rst``, section 8).

The power fell by 30.29 mW, to 33.99 mW, which meets the goal of 40.0 mW
with 6.0 mW to spare. The utilization fell from 54.5% to 51.8% and the
wire length by 8.8%, because the enable multiplexers that the gates replace
are gone (55,069 cells after synthesis against 63,348). The slack of every
clock-gate enable is given in the worst-path excerpt: setup +117.6 ps at SS
and hold +20.8 ps at FF in the functional mode.

4. Power
========

``power.rst`` (run power-1.3) sets every group of release 1.2 beside
release 1.3, and measures each ranked change of release 1.2 against its
estimate. The nine idle register-file pins saved 23.0 mW, within 0.5% of
the estimate each. The enable registers of ``u_sched.u_update_ctrl``,
``u_cdc``, ``u_sched``, ``u_ingress``, ``u_cov_acc`` and ``u_sched.u_recip``
came within 20% of their estimates. The beam unit missed by 94%: its
enables are active in 68% of the cycles, so its 76 gates pass the clock in
about two cycles of three, and their own power (0.346 mW) ate the 0.365 mW
that its registers' clock pins saved. Its logic fell by a further 0.486 mW
with the multiplexers, so its gates stay. The clock-tree buffers saved
another 1.70 mW, which the estimate had left out.

5. Equivalence to release 1.2
=============================

``make equiv-release`` (run equiv-1.2) synthesized ``0e0402b`` again, which
gave release 1.2's netlist byte for byte (sha256 ``9ac963176a9618e0...``),
and proved the synthesized netlist of release 1.3 equal to it. The
equivalence tool read each library clock gate as the enable of the
flip-flops behind it (``clock_gates: as_enables``) and paired the registers
by name, one to one, 24,654 in all. The 4 and 550 clock-gate latches of the
two netlists were the only registers without a partner, which the script
checks. The 101 outputs were compared, with ``scan_en`` held at 0 and the
scan outputs taken off both netlists. No compare point was open or
undecided. The pass line names the keys that let something off:
``scan_en`` held at 0, ``control_rule: off`` (no search for glitches on
clocks and resets) and ``clock_gates: as_enables``.

The register files' clock pins come from gates in release 1.3 alone, so
they can't be compared as boxes. Each register file's model was read in
both netlists instead, its words and read register paired like any other
register, so that the check follows what the macro does with the edges that
a gate removes. The model leaves ``rdata`` unknown after an ``rclk`` edge
with ``ren`` low, which the tool does not take in the candidate. Both
copies therefore hold the last word there, one of the values that the
unknown allows, and the candidate has no such edge while its gate is
enabled by ``ren``. The check took 4 s and failed on copies of the
candidate with the enable of one synthesis gate and of one register-file
gate inverted, and on a model without the unknown branch. The excerpt is in
the tools' log folder.

Sign-off's own checks compare the RTL of release 1.3 with its synthesized
netlist, and that with the routed netlist, the gates included (checks
``rtl`` and ``equiv``, both passed).

6. Checks seen failing
======================

The new or changed checks of this release were run on broken inputs, with
the results in the following table.

==============================  =========================================  ==========================================
Check                           Broken input                               Result
==============================  =========================================  ==========================================
Scan swap (floorplan stage)     the test pin of ``clockgate$_7`` driven    the stage stopped: test pin driven by
                                by an AND of ``scan_en`` and a reset       logic, not tied low
Scan flush                      that pin tied to 0 in the routed netlist   63 wrong or unknown ``scan_out`` samples
                                                                           on chain 7
Equivalence to release 1.2      one gate's enable inverted (a synthesis    not equivalent, the gate named
                                gate and a register-file gate)
Worst paths                     an endpoint table without enable checks    stopped: no clock-gate enable check
Power record                    a change 20% off its estimate without a    stopped, the change named
                                reason, groups that do not add up, a
                                cut or edited record of release 1.2
Clock-gate report               a missing or cut DEF or netlist, a gate    stopped with the cause named
                                that drives nothing, a sink cut off its
                                clock
==============================  =========================================  ==========================================

7. Open points
==============

The points of the following table stay open or were not run.

==============================  ============================================
Point                           State
==============================  ============================================
Clock skew                      41.8 ps at SS against 24.8 ps, within the
                                limit of 80 ps and the design target of
                                60 ps. No useful-skew or gate-cloning step
                                was tried.
Gate placement                  48 synthesis gates drive small trees for
                                spread registers (150 buffers), and one gate
                                of ``u_sched.u_update_ctrl`` sits 44 um from
                                its registers' centre. Grouping enables by
                                placement was not tried.
Power figures                   Estimates on the register files' typical
                                view and the adder of the specification,
                                from a run without cell delays.
DRC windows                     Three draws on the release 1.3 layout
                                checked 104 of the 216 windows, counted by
                                ``flow/drc_windows.py``. 112 windows were in
                                no draw.
Mutation review draws           The eleven survivors of release 1.2's review
                                draws have no better test, since the
                                testbench is locked for this release (test
                                plan, section 4.3).
==============================  ============================================
