..  ==========================================================================
..  floorplan.rst    Floorplan, power grid and placement of libourne_bf
..  ==========================================================================

==============================
Libourne-BF floorplan
==============================

1. Design
=========

``libourne_bf`` is one flat ASAP7 block of 182.250 um by 121.500 um with five
register-file macros. The data flow runs from west to east: samples enter on
the west edge, the covariance memories sit in the north-west, the two
inverse banks face each other across the update lanes in the centre, and the
weight bank and beam MAC sit in the east third beside the beam pins. The APB
register file and the ``pclk`` crossings sit in the north band under their
pins. Signals are routed on M2 to M7 (M1 inside the cells only) and the supply
straps use M8 and M9 only.

The layout is built by ``make place`` in three stages, each one Tcl script in
``flow/`` with its settings in ``flow/settings.tcl``. The tool that runs the
scripts is named in ``tools/``.

2. Outline
==========

The outline is sized so that the final layout, with scan flops, taps, clock
tree and repair buffers, fills 54% of the core. The first synthesis gave
64,917 standard cells of 9,109.0 um2, 11,736 of them flops. The terms of the
projection are given in the following table.

=================================  ============  ===================================
Term                               Area (um2)    Basis
=================================  ============  ===================================
Standard cells after synthesis        9,109.0    64,917 cells
Scan flops over plain flops             855.6    11,736 x 0.0729 (SDFHx1 over
                                                 DFFHQNx1, 0.270 um wider)
Clock tree and repair                   996.5    10% of the two terms above
Taps and end caps                        78.2    2,683 cells of 0.0292 um2
Macros                                  774.6    2 x 8.360 x 28.000 and
                                                 3 x 6.080 x 16.800
Total                                11,813.9
Core at 54%                          21,877
=================================  ============  ===================================

The die is 3:2 with the long side east-west. Its height is a whole number of
rows (0.270 um) and its width a whole number of sites (0.054 um), which holds
for any even row count. With a margin of 0.540 um all round, 450 rows give a
die of 182.250 um by 121.500 um and a core of 181.170 um by 120.420 um
(21,816.5 um2), so the projection comes to 54.2%.

The outline is fixed at RTL freeze from the area of the first routed layout.
Until then the floorplan check of section 10 projects the final utilization
from a placed database by adding 8% to its standard-cell area, the share of
the clock tree and repair that is still to come after placement.

3. Macros and regions
=====================

Each macro is found by its master and a pattern on its instance path, and is
placed from the data flow. The fakeregfile pins all lie on the west edge of
the LEF view on M4, so a mirrored (MY) macro faces east. The placement of the
run of section 9 is given in the following table.

================  =================  ======  =====================  ==============
Instance          Master             Orient  Lower left (um)        Pins face
================  =================  ======  =====================  ==============
``u_cov_mem0``    fakeregfile_64x64  MY      15.660, 92.880         east
``u_cov_mem1``    fakeregfile_64x64  MY      15.660, 64.800         east
``u_inv_mem0``    fakeregfile_32x46  MY      59.994, 51.840         east (lanes)
``u_inv_mem1``    fakeregfile_32x46  R0      113.994, 51.840        west (lanes)
``u_wgt_mem``     fakeregfile_32x46  MY      135.594, 51.840        east (beam)
================  =================  ======  =====================  ==============

The covariance pair forms one column at the north edge, inset 15.120 um from
the west core edge so that the rows west of it stay longer than 14 um and
keep their taps. The inverse banks are centred on the die with 48 um between
their pin edges, and the weight bank stands at 77% of the width, level with
them, which leaves 38 um east of it for the beam MAC and its output
registers.

Every macro origin lies on a grid of 0.054 um by 2.160 um. This puts the M4
pins on M4 tracks (0.048 um) and the macro edges on row boundaries. Every
macro is centred on a pair of M9 straps (section 5), so the straps of both
nets cross all of its M4 supply stripes. The strap grid is anchored on the
covariance column, and the other macros move to the nearest pair.

Each macro carries a keep-out of 1.080 um east and west and 0.540 um north and
south. Tapcell cuts the rows inside it, and a hard placement blockage over the
macro and its keep-out holds global placement out. Beside each pin edge a soft
blockage 3.240 um wide keeps global placement away, so that the hold buffers
of the SRAM inputs (about five an input after the clock tree) find free sites
next to the pins.

4. Pins
=======

Pins are spread evenly over a span of their edge on the M4 or M5 tracks, in
bit order from south to north or from west to east. The edges are given in
the following table, with each span as a share of the edge.

=========  ======================================================  =====  ==========
Edge       Ports, in order                                         Layer  Span
=========  ======================================================  =====  ==========
West       ``s_axis_tvalid``, ``s_axis_tuser``,                    M4     0.02-0.98
           ``s_axis_tdata[0:255]``
East       ``m_axis_tdata[0:63]``, ``m_axis_tvalid``,              M4     0.30-0.70
           ``m_axis_tuser``
North      ``pclk``, ``presetn``, APB controls, ``apb_paddr``,     M5     0.25-0.75
           ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
           ``apb_pslverr``, ``irq``, ``scan_en``, ``scan_in``,
           ``scan_out``
South      ``clk_core`` at the midpoint, ``rst_core_n`` 2 um east  M5     0.50
=========  ======================================================  =====  ==========

5. Power grid
=============

The grid is made of the M1 and M2 rails of the rows and of straps on M8 and
M9. The M9 straps are the supply pins of the block. The layers are given in
the following table.

=====  ===========  ==========  ===========================  ==================
Layer  Direction    Width (um)  Pitch (um)                   Joined to
=====  ===========  ==========  ===========================  ==================
M1     east-west    0.018       0.270, one rail a row edge   M2 along the rail
M2     east-west    0.018       0.270, one rail a row edge   M9 by stacks
M8     east-west    0.080       10.800, VDD and VSS 5.4      M9
                                apart
M9     north-south  0.600       5.400 for each net, VDD      M2 rails, M8,
                                and VSS 1.2 apart            macro M4 stripes
=====  ===========  ==========  ===========================  ==================

A stack from a rail to M9 cannot pass an M8 strap, because the strap sits in
its way on M8. The M8 straps therefore lie midway between two rails and are
0.080 um wide, so that no rail runs under one. Every via array in the stacks
has a cut pitch of 0.114 um, which keeps the V6 and V8 spacing rules. Each
stack level carries five or six cuts except V5, where the kit's rule for the
thin M5 landing allows one. The macros join the grid where their M4 stripes
cross the M9 pair above them, 11 crossings a net on a 32x46 macro and 18 on a
64x64 macro.

The strap pitch follows from the static drop of the rails and stacks. The
cells were taken at 90 mW (the placed netlist at the slow corner with the
default activity, macros apart), which is 143 mA at 0.63 V. Spread over
40,400 um of VDD rail this is 3.5 uA/um. With M1 and M2 in parallel at
28 ohm/um (the platform's values), a rail fed from both ends at a strap pitch
P drops j R P^2 / 8, which is 0.36 mV at 5.4 um and 5.7 mV at 21.6 um. Each
stack then carries 19 uA through about 17 ohm (12 ohm in the single V5 cut),
another 0.3 mV. An SRAM at 2 mW draws 3.2 mA through 11 stacks, which drops
about 5 mV (0.8%). All of these lie under the limit of 2% a rail.

The averages do not bound the hot spots. In an earlier run at a pitch of
10.8 um (netlist of 63,019 cells), the drop analysis of the placed database
(slow corner, default activity, 121 mW with the register files at their
Liberty power) found 8.5% on VDD and 19.7% on VSS at the east edge, where the
rails ran 10 um past the last strap of one net. The pitch was therefore set
to 5.4 um. The results of the run of section 9 are given in the following
table.

======  =================  =================  ===================================
Net     Average drop (mV)  Worst drop (mV)    Cell pins over 2% (12.6 mV)
======  =================  =================  ===================================
VDD     0.59               30.6 (4.9%)        359 of 71,418 (0.5%), x 160-181 um
VSS     0.64               53.3 (8.5%)        574 of 71,418 (0.8%), x 160-181 um
======  =================  =================  ===================================

These figures are estimates, because the register files have a typical view
only and the activity is not the workload's. The sign-off drop check, with
the workload's power and 2 mW a register file, decides. The stacks under the
M9 straps block 1.2 um in every 5.4 um of the vertical tracks on M3, M5 and
M7.

6. Clock plan
=============

The ``clk_core`` pin sits at the south midpoint, so the tree starts in the
middle of the die. The tree balances the ten SRAM clock pins, the four clock
gates and about 10,000 flops within 350 ps of insertion delay and 80 ps of
skew at every corner, and aims at 300 ps and 60 ps. The SRAM clock pins are
hung on the register tree rather than on a separate macro tree. The ``pclk``
tree stays in the north band, where the APB register file and the ``pclk``
side of the crossings are placed. Clocks are routed on M4 to M7. The tree is
built by a later stage.

7. Scan
=======

After the floorplan, every ``DFFHQNx1`` to ``x3`` is replaced by the
``SDFHx1`` to ``x3`` of the same Vt. Both have only QN, so the function is
unchanged and each chain inverts at every flop. SE joins ``scan_en``. The
clock gates already take ``scan_en`` as their test enable and are not
swapped. A flop of any other kind stops the stage.

After a first global placement, the flops are sorted by the port that clocks
them, through buffers and clock gates, so the flops behind the clock gates
join the ``clk_core`` chains. The ``pclk`` flops take their own chains in
proportion to their count. The flops of one clock are cut into vertical
stripes of equal count, and each chain runs down the west half of its stripe
and back up the east half, so both ends lie near the scan pins. No chain ends
on the first stage of a synchronizer (``*.meta$*``). Each chain end drives
its ``scan_out`` through an AND with ``scan_en``, so ``scan_out`` stays at 0
in functional mode. Repair builds the buffer tree of ``scan_en``. The chains
of the run of section 9 are given in the following table.

=====  ==========  ===========
Chain  Clock       Flops
=====  ==========  ===========
0-6    clk_core    1,435 or 1,436 each, 10,050 in all
7      pclk        1,723
=====  ==========  ===========

8. Bit slices
=============

``flow/slice.tcl`` runs after global placement and before detailed
placement. It places three regions, each beside the data pins of one bank:
``u_sched.u_lane0`` at ``u_inv_mem0``, ``u_sched.u_lane1`` at ``u_inv_mem1``
and ``u_beam`` at ``u_wgt_mem``.

The registers on the data pins go first. A register is found by connectivity
from each ``rdata_out`` and ``wdata_in`` pin, through buffers, inverters and
the enable gate of a register with an enable. Each is placed in the row of its
own pin and packed outward from the macro. The register vectors of the units
follow, found by instance path and bit index. A vector becomes a column in
bit order, with bit b on row band + 5 b + offset, where the band of 48 bits
is centred on the data pins and up to five columns share one x at different
offsets. The columns are ordered by their distance from the pins after global
placement, and spread over the region at most 5.4 um apart. The logic is then
placed again around the fixed columns.

Vectors of fewer than 8 bits stay where the placer put them. So do the
partial-product, carry-save and product registers of the multipliers
(``*.part_*``, ``*.product*``, ``*_sum*``, ``*_carry*``), because bit k of a
multiplier depends on every lower operand bit. With them sliced, a trial on
an earlier netlist missed setup by 254 ps on the wires from their compressor
trees.

The script writes ``slice_plan.tsv`` with the planned site of every register,
and ``flow/slice_check.tcl`` compares it with a database. A register more than
1.0 um from its plan fails the stage. In the run of section 9 the script
placed 1,442 registers, 214 of them on bank pins, and none had moved after
detailed placement.

9. Flow and results
===================

The stages are given in the following table. A stage runs again only when the
content of one of its inputs changes, because its stamp file of input
checksums is rewritten only when a checksum differs. Each stage writes an
.odb, a DEF and a Verilog netlist to ``build/flow``.

=====================  =========================================================  ========
Target                 Steps                                                      Run time
=====================  =========================================================  ========
``floorplan``          outline, tracks, pins, macros, blockages, taps, grid,      2 s
                       scan swap
``gplace``             global placement, chains, timing-driven global placement,  12 s
                       legalization
``place``              design repair, bit slices, timing-driven placement of the  14 s
                       logic, detailed placement, slice check, timing, global
                       routing estimate
``check-floorplan``    section 10 on ``CHECK_DEF`` (default the ``gplace`` DEF)   1 s
``early-place``        sign-off's early checks on the ``place`` DEF               5 min
``picture``            ``runs/libourne_bf_place.png``                             44 s
``ci-flow``            synthesis, ``gplace`` and ``check-floorplan``
=====================  =========================================================  ========

The figures below come from ``make place`` on the netlist of 63,129 cells and
11,773 flops (the run of this section), with six threads. The placed
timing is at the slow corner in functional mode, with scan flops, clock gates,
5% OCV and the constraint file's uncertainty, and with ideal clocks. The
results are given in the following table.

============================================  =================================
Figure                                        Value
============================================  =================================
Utilization after placement (cells, taps,     51.0%, projected final 54.8%
macros over the core)
Worst setup slack, ``gplace``                 -3.7 ps (TNS -7.3 ps)
Worst setup slack, ``place``                  -12.1 ps (TNS -34.8 ps, 6 ends)
Worst hold slack, ``place``                   +19.3 ps
Global routing estimate                       26.5% of M2 to M7 used, no
                                              overflow, 3.0% of the die above
                                              100% locally
Early sign-off                                SIGNOFF PARTIAL, 5 checks passed
============================================  =================================

All six failing ends are ``u_sched.u_lane0.part_high``, the first pipeline
stage of a lane multiplier. The worst path leaves ``operand_b_im[21]``, whose
QN drives a 5.6 fF wire across the slice band (87 ps), passes an inverter
that fans out to 40 partial-product gates, and then 24 levels of full adders
and carry logic. The cells carry 0.6 to 3.8 fF each, so the cause is the
depth of the multiplier stage in the RTL, with the operand column of the
slices adding about 40 ps of wire. Before slicing (``gplace``) the same
stage missed by 3.7 ps. The tightest routing area lies at the south-west
corner of the pins of ``u_inv_mem1`` (119% of what detailed routing can
fill).

10. Floorplan check
===================

``flow/check_floorplan.tcl`` reads a DEF and the settings and prints one line
for each rule. It exits 1 if any rule fails, and ``make check-floorplan``
fails with it. The rules are given in the following table.

==================  ===========================================================
Rule                Fails when
==================  ===========================================================
outline             width over height differs from 1.5 by 0.015 or more
utilization         the projected final utilization is more than 3 points
                    from 54%
pin_edges           a port lies off the edge of section 4
pin_layers          a pin lies above M7
pin_order           a bus is out of bit order along its edge
clock_pin           ``clk_core`` is 0.5 um or more from the south midpoint
macro               a macro has another orientation, lies outside its third,
                    or is off the manufacturing grid
banks               the inverse banks do not face each other, or the weight
                    bank is not level with them
keep_out            a cell centre lies inside a macro or its keep-out
macro_straps        a macro lacks an M9 strap of either net across its M4
                    stripes
scan_chains         a chain is open, mixes clocks or ends on a synchronizer
                    first stage, or a scan flop is on no chain
routing_layers      a routing setting or a signal wire reaches above M7
==================  ===========================================================

The check was seen to fail on a bad input. ``u_inv_mem1`` was turned to MY in
a copy of the ``gplace`` DEF::

    sed 's/^\(    - u_inv_mem1.u_macro fakeregfile_32x46 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
      build/flow/2_gplace.def > bad_orient.def
    make check-floorplan CHECK_DEF=bad_orient.def

It printed ``FAIL  macro  u_inv_mem1.u_macro MY at 117.034 60.240, wants R0 in
the centre`` and ``FLOORPLAN CHECK FAILED: 1 rules``, and make stopped with an
error. During development it also failed, correctly, on cells left inside a
keep-out by global placement and on chains that it could not trace through
repair buffers, which led to the legalization at the end of ``gplace`` and to
the search through buffers and inverters.

11. Open items
==============

The open items after placement are listed in the following table.

=======================================  ========================================
Item                                     State
=======================================  ========================================
Drop in the east strip                   0.5% (VDD) and 0.8% (VSS) of cell pins
                                         over 2% in the estimate of section 5;
                                         the sign-off drop check is not run yet
Single V5 cut in every stack             about 12 ohm a stack, in the estimate
Setup at placement                       -12.1 ps in one lane multiplier stage
Clock tree, routing and outline freeze   later stages
=======================================  ========================================
