..  ==========================================================================
..  grade_1g25_start.rst    Release 1.3.1 layout timed at 0.800 ns
..  ==========================================================================

=====================================
Libourne-BF 1.25 GHz start report
=====================================

1. Run
======

The routed layout of release 1.3.1 (routed netlist, DEF and sign-off
extraction of run release-1.3.1) was timed as it stands at the slow corner
with ``constraints/func.sdc`` at a ``clk_core`` period of 800 ps
(``CORE_PERIOD_PS=800``), with its derates, uncertainty, propagated clocks
and port budgets. ``flow/endpoint_report.tcl`` wrote the worst path to each
endpoint within 150 ps of its limit, and ``flow/endpoint_units.py`` sorted
them by unit. This is run grade-start.

At 0.800 ns the layout misses setup by 84.8 ps at 1,164 endpoints in nine
units. Hold, the ports and the crossings are unaffected. Every port path
keeps at least 14.3 ps, the slack of the closest, a beam output. The 2.5 ps
of the row for ports and top belongs to the enable of a synthesis clock gate
at the top level, fed from ``u_sched.load_min`` through 14 cells.

2. Endpoints by unit
====================

The endpoints of each unit are counted in the following table. A unit is the
instance of the capture register. The cells of a path are its logic cells
between the launching register and the capture pin, buffers and inverters
left out, and its raw logic is its data delay without the 5% late derate.

.. include:: grade_1g25_start_units.rst

3. Sorting by the budget
========================

A register-to-register path at 0.800 ns has about 560 to 590 ps of raw
logic once the scan flop's clock-to-output and setup, the uncertainty, the
unshared clock path and 30 ps of skew are taken off, which is some 14 to 16
cells at the slow corner (``doc/constraints.rst``, section 3). A failing
path of more than 16 cells needs a cut in the RTL, and a shorter one is left
to synthesis at the new period, to Vt and to placement.

Only the lanes and the reciprocal hold failing paths over 16 cells:

* The lane multiplier's first stage, 24-bit operand times each 12-bit half
  of the other (``operand_*`` to ``part_high`` and ``part_low``), is 17 to
  22 cells deep at 242 endpoints in the two lanes. Its second stage, one
  48-bit addition, fails at 38 endpoints by up to 68.0 ps, since synthesis
  built it small at 0.909 ns. Nine of them are 17 or 18 cells deep, with
  two buffers at most, and they make up the 251 lane endpoints over 16
  cells in the table.
* The reciprocal's Newton steps fail at their multiplier stages
  (``residual`` and ``estimate_*`` to ``partial_1_*`` and ``partial_2_*``),
  18 endpoints over 16 cells and 91 below. The additions after them hold
  between -31.8 ps and +20.1 ps.

Every other unit fails with 16 cells or fewer:

* ``u_update_ctrl`` and ``u_weight_ctrl`` fail from the lanes' ``round``
  and ``accumulate`` registers into the inverse write words and the sums
  (-78.4 ps and -77.7 ps, 15 and 13 cells, 626 and 628 ps raw).
* The covariance MAC (``u_cov_acc``) fails by 50.5 ps at its digit sums and
  write word, 12 cells on the worst path.
* The beam MAC (``u_beam``) fails by 41.8 ps from ``product_i`` into its
  accumulator in 12 cells, and by under 20 ps elsewhere. Its multiplier
  stages (``*_digits`` to ``*_sum``) fail by 17.6 ps at most in 10 and 11
  cells, so the beam path needs no change to its pipeline.
* The ingress drop counter and the scheduler's tick counter fail by 23.7 ps
  and 4.0 ps.

4. Decisions
============

The lane multiplier and the two Newton steps of the reciprocal are cut in
the RTL, and everything else is left to synthesis at 0.800 ns with the
three Vt flavours and to the layout. The cut keeps every latency: each
multiplier stage takes narrower pieces of its second operand (6 bits in
place of 12), and the addition behind it takes the extra terms. The
schedule, the update and weight job lengths and the beam latency are then
those of release 1.3.1.

A synthesis of the cut RTL at 0.800 ns with the three flavours met the
period by its own estimate of the layout with 10.3% SLVT cells, where the
same synthesis of the release 1.3.1 RTL needed 16.0%, and with the two
flavours of release 1.3.1 it missed by 90 ps.
