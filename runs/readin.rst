..  ==========================================================================
..  readin.rst    Top-level read-in of the hand-off views
..  ==========================================================================

=====================================
Run record: top-level read-in
=====================================

1. Runs
=======

``make readin`` places four instances of the abstract in a test top,
routes a port to every pin and times the top through the Liberty views
(the integration notes, section 11). The runs are listed in the following
table. Each took 11 s to 15 s on four threads.

==========  ===================================  =========  ================================
Run         Views                                Script     Command
==========  ===================================  =========  ================================
readin-1    ``build/handoff`` as written from    8da2734    ``make readin``
            signoff-4 (abstract sha256
            ``972a0e7d``)
readin-2    ``build/handoff-dev`` of run         527fa4b    ``make readin
            handoff-1 (abstract ``b7bbf3fb``,               READIN_VIEWS=build/handoff-dev
            slow Liberty ``f148c9c2``)                      READIN_BUILD=build/readin/dev``
==========  ===================================  =========  ================================

The Liberty views, netlist and constraints of both are those of the
signoff-4 layout, and the timing figures of the two runs are equal. During
this work ``build/handoff`` was emptied, as the new hand-off target does
before it writes, so readin-1 could not be repeated with the later script.

2. Signoff-4 views
==================

Run readin-1 failed two rules.

.. code-block:: text

   FAIL  over_block   110 top shapes inside an outline off their pins: bf0_apb_paddr[3] on M4 at (4.320, 124.176) in u_bf0; ...
   FAIL  boundary_drc 30 markers at the block boundary, 0 report lines not understood: Lef58EolKeepOut on M4 at (4.4040, 25.9680) net:bf0_s_axis_tdata[41] inst:u_bf0; ...
   READIN CHECK FAILED: 2 checks (over_block, boundary_drc) on build/handoff/libourne_bf.lef

The abstract held the block's detailed shapes as obstructions, and none of
them reached the outline. The M4 obstructions stopped at 119.832 um, so the
outermost M4 track along the north edge (119.856 um to 119.880 um) was free,
and the router ran top wires along it and along the south edge, with their
vias, on M3 to M7.

Of the 30 markers, 28 were line-end keep-outs at the inner end of the pins
``s_axis_tdata[41]``, ``[46]`` and ``[50]`` and of ``rst_core_n`` on every
instance. There the block's own via landing on the pin's net (M4 from 0.084
to 0.101 um for ``s_axis_tdata[41]``) was written as an obstruction that
touches the pin. The other two were M5 spacing markers at ``apb_prdata[12]``
of the two R0 instances, whose pin lies 0.024 um from the corner of an M5
obstruction.

A blockage of M2 to M7 over each outline was tried in the test top, and
left 4,120 markers at the pins, so it was not kept. The abstract of run
handoff-1 was written with cover obstructions instead.

3. Handoff-1 views
==================

Run readin-2 passed every rule on the signal nets and failed two on the
supply.

.. code-block:: text

   PASS  pin_access   1708 signal pins reached on their own layer
   PASS  over_block   no top metal inside an outline but where it enters a pin of its net
   FAIL  obstruction  264 top shapes on an obstruction: VDD on M9 at (179.860, 4.320) in u_bf0; ...
   FAIL  boundary_drc 264 markers at the block boundary, 0 report lines not understood: Short on M9 at (7.0600, 4.3200) net:VDD inst:u_bf0; ...
   PASS  top_drc      no rule marker away from the blocks
   READIN CHECK FAILED: 2 checks (obstruction, boundary_drc) on build/handoff-dev/libourne_bf.lef

The cover on M9 spans the whole outline and so lies over the 66 M9 supply
pins. The top's straps over the pins are the only way to join them on M9,
and the router's checker reads each of the 264 as a short with the cover
(``bbox = (7.0600, 4.3200) - (7.6600, 124.2000) on Layer M9``). The signoff-4
abstract covered the pins with its detailed M9 obstruction too, but the
checker did not mark the straps there. The fix lies in the abstract, which
must leave the supply pins out of the M9 cover. It stays open with the
hand-off views.

The first run on these views also had four M8 spacing markers, where the
grid generator's M8 straps passed 0.5 um from an outline and the cover made
the block's M8 a wide shape that needs 1.0 um. The script now takes out the
M8 straps closer than 1.0 um, as the following table shows.

=================================  =================  =================
Figure (handoff-1 views)           Before (8da2734)   After (527fa4b)
=================================  =================  =================
M8 spacing markers at outlines     4                  0
M9 shorts on the cover             264                264
Supply check                       PASS               PASS
=================================  =================  =================

4. Timing through the models
============================

Both runs give the same figures. The clock tree paths of the Liberty views,
derated, meet the block's own earliest and latest register arrival within
2.1 ps, and the insertion of the netlist and parasitics equals the record of
signoff-4.

.. code-block:: text

   clock  corner   pin         model_e   model_l     top_e     top_l   block_e   block_l
   clock  slow     clk_core      181.4     211.2     190.9     243.4     189.3     241.4
   clock  slow     pclk          109.1     119.6     113.6     137.8     113.0     137.0
   record corner    recorded     views
   record slow         224.4     224.4
   record typical      163.5     163.5
   record fast         129.5     129.5

At the budgets of the hand-off constraints, with ideal top wires, every
port's slack through the Liberty views equals the block's own less the
clock reconvergence credit of its path within 1.3 ps. The credit is 0 on the
worst input paths and 8.3 ps on the worst beam output at SS, where the port
register and the budget reference share the first clock buffers. The worst port of each
group is given below at SS. The group minima of the top and the block may
come from different ports, as for the hold of ``apb_out``.

.. code-block:: text

   budget corner   group         top_s     top_h   block_s    credit   block_h    credit
   budget slow     apb_in        889.4      34.7     889.8       0.0      34.9       0.0
   budget slow     s_axis         90.8      68.6      91.7       0.0      68.6       0.0
   budget slow     apb_out      1585.4     115.7    1592.6       6.7     128.2       6.7
   budget slow     m_axis        115.5     128.2     124.3       8.3     137.3       8.3

With the routed top wires the beam outputs of ``u_bf0`` lost 4.8 ps of setup
slack to the east channel, and the clock pins of the two inner instances
arrived 24 ps and 28 ps later than those at the die edge (run readin-2).

5. Checks seen failing
======================

The read-in was run on two broken copies of the handoff-1 abstract, made as
follows.

.. code-block:: text

   sed 's/RECT  0 48.048 0.084 48.072 ;/RECT  3.000 48.048 3.084 48.072 ;/' \
     build/handoff-dev/libourne_bf.lef > build/readin/bad_moved.lef
   awk '/^  PIN s_axis_tdata\[100\]$/,/^  END s_axis_tdata\[100\]$/ {next} {print}' \
     build/handoff-dev/libourne_bf.lef > build/readin/bad_removed.lef
   make readin READIN_VIEWS=build/handoff-dev READIN_LEF=build/readin/bad_moved.lef \
     READIN_BUILD=build/readin/bad_moved

Both failed, and make stopped with an error, as the following table shows.

=====================================  =================================================
Abstract                               Result
=====================================  =================================================
``s_axis_tdata[100]`` removed          ``pin_lists`` failed, with ``s_axis_tdata`` of
                                       256 bits in the three Liberty views and the
                                       netlist and with a gap at bit 100 in the LEF
``s_axis_tdata[100]`` moved 3 um into  ``ports`` failed on the four pins off the
the obstruction                        outline, and ``routing`` because the global
                                       router found no track into the pin
=====================================  =================================================

The first lines of the two reports read as follows.

.. code-block:: text

   FAIL  pin_lists    s_axis_tdata is input 256 in Liberty libourne_bf_slow/libourne_bf, input with gaps in the LEF (s_axis_tdata[100] only in Liberty libourne_bf_slow/libourne_bf); ...
   READIN CHECK FAILED: 1 checks (pin_lists) on build/readin/bad_removed.lef

   FAIL  ports        4 pins off the outline (bf0_s_axis_tdata[100], bf1_s_axis_tdata[100], bf2_s_axis_tdata[100], bf3_s_axis_tdata[100]), 0 ports unplaced
   FAIL  routing      global routing stopped, see its log
   READIN CHECK FAILED: 2 checks (ports, routing) on build/readin/bad_moved.lef

On the signoff-4 abstract the moved pin was reached through the
obstruction, and ``obstruction`` failed on 24 shapes. In a copy of the
script that left out the straps over the supply pins, the supply check
failed on both nets.

6. Release views
================

Run readin-3 is ``make readin`` on a clean checkout of ``7254c65``, after
``make signoff`` of run release-1 had written the views. Its abstract has no
obstruction on M9, and the clock record is now the hand-off clock report of
each corner. Every check passed:

.. code-block:: text

   PASS  clock_model  clock tree paths of the Liberty views give the block's register arrivals within 0.9 ps (limit 3.0)
   PASS  clock_record clk_core insertion of the views equals the hand-off clock reports at 3 corners
   PASS  budgets      406 ports of 4 instances give the block's slack less its reconvergence credit within 0.8 ps (limit 1.5)
   PASS  supply       VDD and VSS of 4 instances reach the top M8 and M9 grid through 304 M9 straps over the supply pins
   PASS  obstruction  no top shape on an obstruction of the abstract but where it covers a pin of its net
   PASS  boundary_drc no rule marker at the block boundary
   READIN CHECK PASSED: build/handoff/libourne_bf.lef

The views give a ``clk_core`` insertion of 211.4, 158.6 and 129.4 ps at SS,
TT and FF. The worst reconvergence credit at SS is 7.5 ps on the beam
outputs and 6.8 ps on the APB outputs. The integration notes take their
figures from this run.

7. Open and unchecked
=====================

* Up to readin-3 only the functional mode is timed, because the views hold
  no other (section 8 adds the shift mode), and the routed top's timing is
  reported without a limit.
* The top was checked by the router's checker alone. No DRC deck, LVS or
  drop analysis ran on it.
* ``scan_en`` is a top port held at 0 in the timing, not a tie cell.
* A connection of the supply pins from the Pad layer above M9 was not
  tried.
* The budget comparison reads the hand-off SDC in both sessions, so it
  cannot find a wrong SDC.
* The clock tolerance of 3.0 ps and the pin-access allowance of 0.060 um
  were set after the data of readin-1 had been seen.

8. Shift mode
=============

Run readin-4 read the views of run handoff-4, which add the shift views and
the shift constraints to those of release-1, with the following command.
The sources are the working tree of the integrator's next commit after
``167703a``, and the layout is that of release-1.

.. code-block:: text

   make readin READIN_VIEWS=build/handoff-h READIN_BUILD=build/readin-h PNR_THREADS=6

``make readin`` now runs two more sessions. The block session runs again
with the shift constraints as the timer wrote them for the shift models, at
SS and FF, and then times the ``scan_en`` tree, which both modes hold by
case analysis. A second top session reads the top netlist of the functional
session with the shift views, holds ``scan_en`` at 1 on every instance and
compares the clock tree paths, the shift clock reports and the slack of the
scan ports at their budgets with the block's own figures. In shift only the
scan ports are budgets, since the functional ports carry an output delay of
0 only to end their paths, under bounds of one period that a model leaves
out. The run took 17 s and passed in both modes:

.. code-block:: text

   READIN CHECK PASSED: build/handoff-h/libourne_bf.lef
   shift PASS  clock_model  clock tree paths of the shift views give the block's register arrivals within 0.9 ps (limit 3.0)
   shift PASS  clock_record clk_core insertion in shift equals the hand-off clock reports at 2 corners
   shift PASS  budgets      16 scan ports of 4 instances give the block's slack less its reconvergence credit within 0.7 ps (limit 1.5)
   READIN SHIFT CHECK PASSED: build/handoff-h/libourne_bf.lef

The worst scan port of each group in shift reads as follows, for the first
instance and the block:

.. code-block:: text

   budget corner   group         top_s     top_h   block_s    credit   block_h    credit
   budget slow     scan_in      7739.3      32.1    7739.4       0.0      32.4       0.0
   budget slow     scan_out     7610.8     102.4    7618.8       7.5     110.1       7.5
   budget fast     scan_in      7813.3      10.4    7813.5       0.0      10.5       0.0
   budget fast     scan_out     7759.4      51.1    7763.2       3.5      55.3       3.8

The ``scan_en`` tree and the setup and hold it needs at the pin, timed from
an input delay of 0 with the block's uncertainty and derates and without
its paths through the ``scan_out`` gates, read as follows.

.. code-block:: text

   scan_en 669 buffers and inverters, 11785 pins: 10970 SDFHx1/SE, 7 AND2x2/B, 597 SDFHx2/SE, 120 SDFHx4/SE, 86 SDFHx3/SE, 3 ICGx8DC/SE, 1 ICGx2/SE, 1 AND2x4/B
   scan_en corner   clock         setup      hold
   scan_en slow     clk_core     1507.3     149.4
   scan_en fast     clk_core      689.5      98.7
   scan_en slow     pclk         1513.7      12.7
   scan_en fast     pclk          745.3      21.4

The clock, record and budget tables of the functional session equal line
for line those of ``build/readin/readin.log``, the last read-in of the
release views. The runs are compared in the following table.

=====================================  ===================  ===================
Figure                                 readin-3 (before)    readin-4 (after)
=====================================  ===================  ===================
Modes timed through the views          func                 func, shift
Functional ports, worst difference     0.8 ps               0.8 ps
to the block's own slack
Scan ports in shift, worst difference  not timed            0.7 ps
Clock tree paths, worst difference     0.9 ps               0.9 ps (both modes)
``scan_en`` setup at SS, ``clk_core``  not timed            1,507.3 ps
=====================================  ===================  ===================

The shift check was seen to fail twice. Run readin-5 read a copy of the
handoff-4 views without ``libourne_bf_shift_slow.lib``, and run readin-6 a
copy in which the functional SS and FF views stand in place of the shift
views. The functional check passed in both, and make stopped with an error.

.. code-block:: text

   shift FAIL  views        missing build/readin-h/views-shift-missing/libourne_bf_shift_slow.lib
   READIN SHIFT CHECK FAILED: 1 checks (views) on build/readin-h/views-shift-missing/libourne_bf.lef

   shift FAIL  budgets      128 port slacks differ: u_bf0/scan_in[0] at slow: no hold path through the model; ...
   READIN SHIFT CHECK FAILED: 1 checks (budgets) on build/readin-h/views-shift-func/libourne_bf.lef

The functional views have the same pins as the shift views, so
``pin_lists`` passed in readin-6. Their ``scan_out`` has no arc, and their
``scan_in`` has the bound of one period as a setup arc and no hold arc, as
the budget table of that run shows:

.. code-block:: text

   budget slow     scan_in      7739.3         -    7739.4       0.0      32.4       0.0
   budget slow     scan_out          -         -    7618.8       7.5     110.1       7.5

The first version of the shift session stopped with a Tcl error on these
views where a port had a setup path and no hold path. It now reports them
as differences.

Not checked in shift: the routed top's wires, the functional ports, and
the change of ``scan_en``, whose figures above come with no limit. The scan
chains of the four instances are wired to top ports of their own, not
joined into longer chains.

