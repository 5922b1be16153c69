..  ==========================================================================
..  release_1.0.1.rst    Run record of release 1.0.1
..  ==========================================================================

=====================================
Run record: release 1.0.1
=====================================

1. Runs
=======

Release 1.0.1 keeps the RTL, the constraints and the layout scripts of
release 1.0. It adds the shift-mode views to the hand-off with a check of
every view against flat timing, times the read-in test top in both modes,
sweeps each reset over each crossing channel in the testbench, and writes
the worst timing paths into this record.

Run release-1.0.1 ran ``make signoff`` on a clean checkout of ``c9d6ec3``,
the sources of release 1.0.1. It was followed in the same checkout by
``make handoff`` (nothing to do, since ``make signoff`` had written the
views), ``make readin`` (run readin-7) and ``signoff run
signoff/libourne_bf.toml --release -j 8`` (run release-check-1.0.1). The
verdicts, the project's own checks, the read-in checks and the release run
are in ``signoff_release-1.0.1.txt``, written by ``make excerpts``.

The whole ``make signoff`` took 37 min 9 s with eight cores, synthesis
included, and ended ``SIGNOFF PASS`` with 29 checks passed.

2. Against release 1.0
======================

The synthesized netlist and the final DEF of release-1.0.1 have the same
sha256 as those of release-1. The GDS differs only in the date fields of its
library and structure records (1,218 bytes of 131,451,476). Of the 105
figures of the sign-off report, only ``rtl_simulation_s``, the wall time of
the RTL bench runs, moved (16.99 s to 18.17 s), because the reset runs gained
the sweeps of the test plan's section 2.6. The main figures are compared in
the following table.

=========================  ==============  ==============
Figure                     release-1       release-1.0.1
=========================  ==============  ==============
Verdict                    PASS            PASS
Setup slack, SS, func      +29.4 ps        +29.4 ps
Setup slack, SS, shift     +511.3 ps       +511.3 ps
Hold slack, SS / FF        +15.2 / +8.3    +15.2 / +8.3
Insertion delay, SS        211.4 ps        211.4 ps
Skew, SS                   22.5 ps         22.5 ps
Static drop, VDD / VSS     1.27% / 1.00%   1.27% / 1.00%
Power                      63.7 mW         63.7 mW
Coverage, lines / branch   99.7% / 99.4%   99.7% / 99.4%
Mutants caught             29/30, 19/20    29/30, 19/20
=========================  ==============  ==============

The hand-off of release-1.0.1 holds the shift views and the shift SDC
beside the release 1.0 files. The view check passed in both modes, within
0.64 ps of flat timing at SS and 0.42 ps at FF, and readin-7 passed every
check in both modes.

3. Worst paths
==============

The worst paths of the sign-off timing reports of release-1.0.1 are
written to ``libourne_bf_worst_paths.txt`` by ``flow/worst_paths.py``,
which ``make excerpts`` runs. The file was written again from release-1.1,
whose release part gave the same paths and figures. Each report holds the five worst paths of
each path group. The paths are summarized in the following table, with
times in ps.

===========================  =======  =====  ======================================
Path                         Slack    Depth  Part of the design
===========================  =======  =====  ======================================
clk_core setup, SS, first    +29.4    18     reciprocal: 18 x 12 bit product of the
                                             second Newton step
clk_core setup, SS, second   +34.4    21     lane 0: 24 x 12 bit partial product
and third                    +36.9    22     of the first lane stage
pclk setup, SS               +914.7   21     APB address to the read-data
                                             register
clk_core hold, FF, func      +8.3     0      scan hop into the weight engine's
                                             gated branch
clk_core hold, FF, shift     +8.3     0      the same scan hop
===========================  =======  =====  ======================================

The worst setup path runs from bit 6 of the first Newton step's result to
the low partial product of the second step, which multiplies the 18-bit
divisor by the low 12 bits of the estimate in one cycle. Four full adders
and four AO21 carry cells take 335 ps of its 814 ps of data path. The next
two paths are the same kind of product in lane 0, a 24-bit operand times
the signed high half of the other, with four full adders taking 208 ps of
801 ps. The fourth and fifth paths of the report are again the reciprocal's
product, so the lanes' accumulator loop is not among the five worst.

A faster speed grade would split each of these products into three parts,
or add a register after the partial products. A stage in the reciprocal
adds one cycle to each Newton step, and a stage in a lane adds one cycle to
the lane's latency, which every dependent pass of an update waits for. The
update takes 107 of its 128 cycles (workload run of the bench), so a few
such cycles fit. This is an estimate and was not run.

The pclk path is the APB read decode from ``apb_paddr`` into
``apb_prdata``. Its 925 ps of logic sit behind the 2.0 ns input budget of
the specification and leave 915 ps, so pclk is far from its limit.

The worst hold path is the same in both modes. It is a scan hop from
``u_sched.u_recip.stage_exponent[80]`` to the scan input of
``u_sched.u_weight_ctrl.wgt_wdata[7]``, with no logic between. The capture
clock arrives 23.8 ps after the launch clock, because the capturing flop
sits behind the weight engine's clock gate. The functional mode times the
scan input too, because the case analysis on ``scan_en`` does not remove
the hold check at ``SI``. Hold does not depend on the period, so a faster
grade leaves this path as it is.

4. Not checked
==============

The DRC deck checked its own draw of 44 of the 216 windows, as in every
sign-off run. The read-in times the routed top in the functional mode only,
and shift mode through the models with the top's wires ideal.
