..  ==========================================================================
..  floorplan.rst    Floorplan, clock trees, routing and hand-off views
..  ==========================================================================

==================
Libourne-BF layout
==================

1. Design
=========

``libourne_bf`` is one flat ASAP7 block of 179.820 um by 119.880 um with five
register-file macros. The data flow runs from west to east: samples enter on
the west edge, the covariance memories sit in the north-west, the two
inverse banks face each other across the update lanes in the centre, and the
weight bank and beam MAC sit in the east third beside the beam pins. The APB
register file and the ``pclk`` crossings sit in the north band under their
pins. Signals are routed on M2 to M7 (M1 inside the cells only) and the supply
straps use M8 and M9 only.

The layout is built by ``make eco`` in eight stages, each one Tcl script in
``flow/`` with its settings in ``flow/settings.tcl``, and streamed to GDS by
``make gds``. ``make signoff`` builds everything from synthesis on, writes the
hand-off views and runs the checks of section 12 and the sign-off command.
The tools that run the scripts are named in ``tools/``.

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
for any even row count. With a margin of 0.540 um all round, 450 rows gave
the first die of 182.250 um by 121.500 um and a core of 181.170 um by
120.420 um (21,816.5 um2), so the projection came to 54.2%.

The outline is fixed at RTL freeze from the area of the first routed layout.
Before the clock tree the floorplan check of section 12 projects the final
utilization from a placed database by adding 8% to its standard-cell area,
the share of the clock tree and repair that is still to come after
placement. On the routed layout it measures the utilization, without fill.

The first routed layout of the final RTL filled 52.8% of that core: 11,511
um2 of cells, taps and macros. At 54% this area needs a core of 21,316 um2.
The outline was fixed at RTL freeze to 444 rows, a die of 179.820 um by
119.880 um (21,556.8 um2) with a core of 178.740 um by 118.800 um (21,234.3
um2). The routed layout of section 11 fills 54.1% of it.

3. Macros and regions
=====================

Each macro is found by its master and a pattern on its instance path, and is
placed from the data flow. The fakeregfile pins all lie on the west edge of
the LEF view on M4, so a mirrored (MY) macro faces east. The placement of the
run of section 11 is given in the following table.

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
                                and VSS 1.2 apart, and more  macro M4 stripes
                                over the register files
=====  ===========  ==========  ===========================  ==================

A stack from a rail to M9 cannot pass an M8 strap, because the strap sits in
its way on M8. The M8 straps therefore lie midway between two rails and are
0.080 um wide, so that no rail runs under one. Every via array in the stacks
has a cut pitch of 0.116 um, which keeps the V6 and V8 spacing rules. At
0.114 um the five V4 cuts left M5 landings 0.480 um wide, an even multiple
of the M5 width, which rule M5.W.3 of the kit's deck forbids (6,279 markers
in the first sign-off run). Each stack level carries five or six cuts except
V5, where the grid generator places one cut, because the kit's M5-M6 via
rule is written for the 24 nm M5 wire.

The register files draw far more current per area than the cells. Each is
analysed at 8.05 mW (section 11.3), 11.5 mA at 0.7 V, which enters through
eleven M4 stripes a net on a 32x46 file and nineteen on a 64x64 file. With
one stack a stripe and a single V5 cut, a stripe dropped about 23 mV (3.3%).
``flow/macro_straps.tcl`` therefore works on the grid after the generator,
for each register file:

* every stack under the pair of M9 straps over the macro gets seven V5 cuts
  at a 64 nm pitch across its M5 landing (the kit asks for 33 nm between V5
  cuts), which takes the stack from about 19 ohm to about 9 ohm;
* a stripe that the generator left without a stack, as at the abutting edges
  of the two covariance files, gets a copy of the nearest stack of its net;
* more M9 straps of the grid's width and spacing are drawn beside the pair,
  as far as the stripes reach, and each gets a copy of the stacks of its net.

A 32x46 file then has two stacks a stripe and net, a 64x64 file three. The
added straps run the height of the die and are block pins, like the grid's
own, but have no stacks to the rails. The copies keep the generator's via
geometry and metal patches, which passed the kit's deck. The resulting drop
is given in section 11.3 and the record of the attempts in ``runs/ir.rst``.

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
to 5.4 um. The results of the placement run on the netlist of 63,129 cells
are given in the following table.

======  =================  =================  ===================================
Net     Average drop (mV)  Worst drop (mV)    Cell pins over 2% (12.6 mV)
======  =================  =================  ===================================
VDD     0.59               30.6 (4.9%)        359 of 71,418 (0.5%), x 160-181 um
VSS     0.64               53.3 (8.5%)        574 of 71,418 (0.8%), x 160-181 um
======  =================  =================  ===================================

These figures are estimates, because the register files have a typical view
only and the activity is not the workload's. The sign-off drop check counts
each register file at its Liberty power (6.05 mW at the workload) plus the
2 mW of the limits file, 8.05 mW in all. ``make ir-estimate`` solves the grid
of a saved stage with that macro load and reads about 10% above the sign-off
check at the register files (``runs/ir.rst``), so a grid can be judged at the
floorplan. The stacks under the M9 straps block 1.2 um in every 5.4 um of
the vertical tracks on M3, M5 and M7.

6. Clock trees
==============

6.1 Construction
----------------

The ``clk_core`` pin sits at the south midpoint, so the tree starts in the
middle of the south edge and reaches the whole die. ``flow/4_cts.tcl`` builds
both trees from LVT buffers, with a BUFx24 at each root and BUFx12, BUFx8,
BUFx6f and BUFx4 below it, and bounds the skew to 30 ps (50 ps before
release 1.4). Clock wires are
estimated with the resistance and capacitance of M5, where the trunk runs
(19 ohm/um against the platform's mean of 51 ohm/um).

The ten clock pins of the register files are sinks of the register tree.
The tree builder takes them into the same clusters as the flops, so they are
balanced with the flops without being disconnected and hung on the tree by
hand. The check of section 12.2 holds them to the same limits as the flops.
The four clock gates of the RTL (lanes, covariance MAC and weight engine)
sit at their branches, two or three buffers below the port, and each
branch behind a gate is balanced against the free branches. The ``pclk``
tree is built from its pin on the north edge and stays in the north band
with its flops.

From release 1.3 the tree also holds the ten register-file gates, one
beside each register-file clock pin, and 536 gates that synthesis put in
for register enables, each serving 8 to 12 registers (446 on ``clk_core``
and 90 on ``pclk``). The tree builder treats every gate as a branch point.
It places the register-file gates and the ``clk_core`` synthesis gates at
the leaf level, four buffers below the port, so each one stops its own leaf
net and the registers on it. A gate whose registers are spread out drives a
small tree of its own (48 synthesis gates, 150 buffers). The free
``clk_core`` sinks get one more level, five buffers, to balance them with
the gated ones. Every ``clk_core`` sink is four or five buffers from the
port, as in release 1.2. Of the 512 ``clk_core`` buffers, 283 sit below a
gate and stop with it.

From release 1.4 every ``clk_core`` leaf ends in a clock gate, set up by
``flow/leaf_gates.tcl`` before the tree is built. A gate that serves more
than 12 sinks, or sinks spread over more than 20 um (width plus height), is
copied by region. Each copy takes the gate's clock, enable and scan enable
and drives one group of at most 12 sinks, found by halving the sinks at the
median across the longer side of their box. The 1,353 ungated flops get
always-enabled gates of the synthesis gates' cell, one for each such group,
with the enable tied high and the test enable on ``scan_en``. The tree
builder then meets gates alone at its ``clk_core`` leaves, and every sink
passes four buffers and one gate, whatever the kind of its gate. Gated and
ungated leaves so pass the same stages and track across corners, and no gate
drives a tree of its own. In the layout of run grade-g7, 1,018 copies by
region and 153 always-enabled gates were added, and the skew at SS, TT and
FF fell from 41.8, 34.9 and 31.2 ps (release 1.3) to 31.5, 24.3 and 21.3 ps,
while the insertion delay at SS rose from 246.8 to 251.6 ps.

A BUFx12 beside each clock pin drives the net to the tree's root buffer,
which the tree builder places near the middle of its sinks, 77 um from the
``clk_core`` pin. A timing view carries the port net as one lumped load, so
without the buffer the views read ``clk_core`` 3.9 ps later than the block
itself, over the 3 ps that the read-in allows. The buffer is common to
every sink and leaves the balance of the tree as built.
``runs/clock_gates.rst`` gives the gates by kind and unit, their copies,
their distance to their registers, and the tree levels of release 1.4
beside release 1.3.1, and ``runs/libourne_bf_clock_gates.png`` shows the
clock nets with the gates marked.

Trunk nets are the clock nets that drive only tree buffers and clock gates.
They are routed on M5 to M7 under the rule ``clock_trunk``, which doubles the
spacing. The rule keeps the minimum width, because the width tables of M5 to
M7 hold no double width (M5 allows 0.024 um and then 0.120 um). A rule of
double width was written by the router as a plain taper, without its spacing,
on all 4,099 um of the trunk. With spacing alone 34 um near pins are tapered.
The nets that reach registers or register files (leaves) are routed on M2 to
M7 like signals.

The trees of the run of section 11 are given in the following table. The
figures are the tree builder's own estimate at the slow corner.

==========  =========  =======  ================  =========  ==========
Clock       Sinks      Buffers  Latency (ps)      Skew (ps)  Wire (um)
==========  =========  =======  ================  =========  ==========
clk_core    10,060     402      214.1 to 221.8    7.7        14,096
pclk        1,723      65       134.7 to 136.8    2.0        2,156
==========  =========  =======  ================  =========  ==========

Of the 469 clock nets, 50 are trunk nets under the rule.

6.2 Measured insertion delay and skew
-------------------------------------

The insertion delay and skew of ``clk_core`` on the final layout of section
11, with the extracted parasitics, are given in the following table (section
12.2 gives the method). Both modes give the same figures, because the clock
gates pass the clock in either.

======  ==============  =========
Corner  Insertion (ps)  Skew (ps)
======  ==============  =========
SS      214.2           15.0
TT      156.6           13.4
FF      124.1           12.5
======  ==============  =========

All three lie under the limits of 350 ps and 80 ps and under the design
targets of 300 ps and 60 ps.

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
on the first stage of a synchronizer (``*.meta$*``), and the spare flops
(section 13) join none. Each chain end drives its ``scan_out`` through an AND
with ``scan_en``, so ``scan_out`` stays at 0 in functional mode. Repair builds the buffer tree of ``scan_en``. The chains
of the run of section 11 are given in the following table.

=====  ==========  ===========
Chain  Clock       Flops
=====  ==========  ===========
0-6    clk_core    1,435 or 1,436 each, 10,050 in all
7      pclk        1,723
=====  ==========  ===========

Once the chains reach the scan ports, every port that switches gets a
buffer of its own (312 input and 101 output buffers). This is done before
timing-driven placement, because a buffer that placement puts on a port net
would be taken for the port buffer and later be moved or removed by repair.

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

Every column stands between two pairs of M9 straps that carry stacks to the
rails (the extra straps over the register files carry none). The via stacks
under a pair block the vertical tracks of M3, so a column under a pair left the
clock net of its flops no way north or south. With the column pitch equal to
the strap pitch (5.4 um), every column of the first routed trials sat under a
pair, and global routing overflowed by one track beside ``u_inv_mem0`` in two
of three runs.

Vectors of fewer than 8 bits stay where the placer put them. So do the
partial-product, carry-save and product registers of the multipliers
(``*.part_*``, ``*.product*``, ``*_sum*``, ``*_carry*``), because bit k of a
multiplier depends on every lower operand bit. With them sliced, a trial on
an earlier netlist missed setup by 254 ps on the wires from their compressor
trees.

The script writes ``slice_plan.tsv`` with the planned site of every register,
and ``flow/slice_check.tcl`` compares it with a database. A register more than
1.0 um from its plan fails. In the run of section 11 the script placed 1,443
registers, 215 of them on bank pins. On the final layout 721 of them lie one
row (0.270 um) from their plan and the rest on it (section 12.4).

9. Timing repair and routing
============================

9.1 Constraints behind the tree
-------------------------------

After the tree is built, ``flow/tree_timing.tcl`` sets ``clock_tree_built``
and reads the functional SDC again, so that the clocks are propagated and the
port budgets count from the mean clock arrival. Every later stage reads the
constraints through the same file. Two changes to the functional mode let
repair see the shift paths as well:

* the case analysis on ``scan_en`` is taken off, so that the paths from QN to
  SI are timed (their setup is met easily at 909 ps),
* the scan inputs take the hold budget of shift mode (0 ps after the mean
  clock arrival of their chain) in place of the functional false path.

Without the second change a sign-off run of the timing checks failed hold
in shift mode by 49 ps at SS on ``scan_in[5]``, which drives the SI pin of
the first flop of chain 5 with hardly any wire. The flow's own figure for that path was the
same to within 1 ps.

9.2 Repair settings
-------------------

Setup and hold are repaired to margins of 10 ps at the slow and the fast
corner together (SS and FF libraries, the register files'
typical view in both). Repair adds no SLVT cell and swaps no pins, which also
leaves the logic cones as synthesis built them, so that the routed netlist
stays easy to prove equal to the RTL. The ECO stage runs where setup fails or
hold comes within 3 ps on extracted wires.

9.3 Routing
-----------

Signals use M2 to M7 and clocks M5 to M7 for the trunk. Global routing must
end without overflow, or the stage stops before detailed routing. Repair on
the global routes runs setup repair only where the worst slack is under the
margin, because a repair of met paths resized thousands of cells. Only the
nets that repair touches are routed again. ASAP7 has no antenna rules, so
the antenna check finds nothing and no repair is needed. Detailed routing
must end with no violation. After routing, every gap in the rows is filled
with plain filler cells of the flavour of its neighbours, and the taps stay.
Decap cells are not used, because placed after routing they can break the
spacing to the wires.

The ECO stage removes the fill, repairs on the extracted parasitics, removes
the wires of every net at a new, resized or moved cell, routes those nets
again, refills and checks the rules. It writes the final database, DEF and
netlist whether or not it repaired anything. The database and the DEF are
written before extraction, which drops the router's patches.

10. Hand-off views
==================

``make handoff`` writes the views of the final layout to ``build/handoff``,
with a ``MANIFEST`` that gives each file's sha256, the source commit, whether
the work tree differed from it, and notes measured on the files. Each corner
is written in a session of its own, because a model written with several
corners loaded can take the clock-to-output delay of another corner. The
timing models of each mode come from that mode's SDC less its
``set_driving_cell`` lines, which a model can count into every arc, and each
session stops if any port drive or input slew reaches it. ``make
view-check`` then compares the port arcs of every model at SS and FF with the
block timed flat. The files are given in the following table.

=================================  ===========================================
File                               Contents
=================================  ===========================================
``libourne_bf.gds``                layout with the standard cells; the
                                   register files are empty cells, because the
                                   kit has no layout for them
``libourne_bf.lef``                abstract: signal pins on M4 and M5 at their
                                   edges, supply pins on M9, cover
                                   obstructions on M1 to M8 and V1 to V8 and
                                   none on M9, which holds only the supply pins
``libourne_bf_slow.lib``,          timing model at SS, TT and FF, functional
``libourne_bf_typical.lib``,       mode
``libourne_bf_fast.lib``
``libourne_bf_shift_slow.lib``     timing model at SS, TT and FF, shift mode
and the typical and fast ones
``libourne_bf_slow.spef`` and the  parasitics, extracted once, because the kit
typical and fast ones              has one set of rules
``libourne_bf.v``                  netlist with fillers, taps and decaps
``libourne_bf_logical.v``          netlist without physical-only cells
``libourne_bf_func.sdc``,          functional and shift constraints,
``libourne_bf_shift.sdc``          self-contained: the clock-arrival helper of
                                   the sign-off procedures is expanded to the
                                   reference registers it chose on this layout
``libourne_bf.sdc``,               the constraints as the timer wrote them for
``libourne_bf_shift_timer.sdc``    the functional and the shift models
``clk_core_MODE_CORNER.rpt``       insertion delay and skew of ``clk_core`` in
                                   func and shift at SS, TT and FF
``slice/``                         the slice-placement script, the stage and
                                   settings it runs with, its input placement,
                                   its plan and the report of planned and final
                                   sites
``MANIFEST``                       checksums, source commit and notes
=================================  ===========================================

The target checks the abstract against the final DEF (pins, edges, layers,
supply pins on M9, obstructions on every layer in use but M9), its pins
against the pin list of release 1.1 (``flow/pins_release_1.1.tsv``, every
shape and the order along each edge), that neither SDC sources a file or
names an installed path, and the clock reports against their limits. ``make readin`` then reads the views as a top-level owner
would (integration notes, section 11).

11. Flow and results
====================

11.1 Stages
-----------

The stages are given in the following table. A stage runs again only when the
content of one of its inputs changes, because its stamp file of input
checksums is rewritten only when a checksum differs. Each stage writes an
.odb, a DEF and a Verilog netlist to ``build/flow``. The run times were
measured in run signoff-4, with eight threads.

=====================  =========================================================  ========
Target                 Steps                                                      Run time
=====================  =========================================================  ========
``floorplan``          outline, tracks, pins, macros, blockages, taps, grid,      1 s
                       scan swap
``spares``             spare-cell clusters and their ties (section 13)
``gplace``             global placement, chains, port buffers, timing-driven      10 s
                       global placement, legalization
``place``              design repair, bit slices, timing-driven placement of the  12 s
                       logic, detailed placement, slice check, timing, global
                       routing estimate
``cts``                clock trees, trunk rule, constraints behind the tree,      31 s
                       setup and hold repair, detailed placement
``route``              global route, repair, antenna check, detailed route        87 s
``finish``             fill, rule, antenna and grid checks, extraction, timing    10 s
``eco``                timing ECO, final database, DEF, netlist and SPEF          17 s
``gds``                ``libourne_bf.gds`` from the final DEF and the kit's cell
                       layouts, with KLayout and the platform's layer map
``handoff``            section 10
``check-*``            section 12                                                 10 s each
``picture``            ``runs/libourne_bf_floorplan.png`` (density, register
                       files and M9 straps) and ``runs/libourne_bf_route.png``
                       (the clock wiring)
``signoff``            every stage, the hand-off views, the checks of section 12  36 min
                       and the sign-off command
``early-place``        sign-off's early checks on the ``place`` DEF
``ci-flow``            synthesis, ``gplace``, ``check-floorplan`` and
                       ``check-floorplan-broken``
=====================  =========================================================  ========

The whole build from the netlist to the hand-off views took 3 min 54 s in
signoff-4, and ``make signoff`` from a clean checkout took 36 min in
release-1, synthesis included. The
GDS is written with the register files as empty cells, because the kit has no
layout for them, so sign-off takes them as black boxes with their LEF pins.

11.2 Results
------------

The figures below come from ``make signoff`` on a clean checkout, on the
444-row outline and the netlist of 62,924 cells and 11,773 flops (run release-1
of the run table). Those of release 1.2, built by the same stages from the
netlist of 63,348 cells, are in its run record, and those of release 1.3,
from the gated netlist of 55,069 cells, in ``runs/libourne_bf_route.txt``
(run release-1.3) and its run record. The flow's timing is in
functional mode with the shift paths of section 9.1, with 5% OCV and the
constraint file's uncertainty, on estimated wires up to global routing and on
extracted wires after it. Worst setup and hold slack in ps, with the total
negative slack where it is not 0, are given in the following table.

======================  ============  ==========  ============  ==============
Step                    Setup SS      Setup FF    Hold SS       Hold FF
======================  ============  ==========  ============  ==============
Clock tree, unrepaired  -7.6 (-18)    +286.9      -28.1 (-77)   -25.1 (-2574)
Clock tree, repaired    +22.5         +286.9      +18.5         +10.0
Global route            -14.6 (-18)   +294.5      +14.8         -15.4 (-874)
Global route, repaired  +24.3         +292.5      +30.7         +10.6
Detailed route, filled  +22.1         +290.1      +15.2         +8.4
ECO (final)             +22.1         +290.1      +15.2         +8.4
======================  ============  ==========  ============  ==============

Hold at FF met the ECO margin of 3 ps after routing, so the ECO stage found
nothing to repair on this layout. On the first 450-row layout it had added
630 hold buffers for a hold of 2.4 ps and routed 1,697 nets again. The
sign-off slack is given in section 11.3.

The other figures of the run are given in the following table.

============================================  =================================
Figure                                        Value
============================================  =================================
Utilization, final layout (cells, taps,       54.4%
macros over the core, fill left out)
Global routing                                no overflow, 21% to 34% of each
                                              of M2 to M7 used, 3.8% of the die
                                              above 100% locally (118% at most)
Detailed routing                              0 violations, 583,570 um of wire,
                                              841,558 vias
Rule check of the finished layout             0 violations
Antenna check                                 0 (the kit has no rules)
SLVT share of the final netlist               0.0% of 72,141 cells (limit 28%)
Slices                                        1,443 registers, none moved
============================================  =================================

The placed setup miss of the first netlist (-12.1 ps in
``u_sched.u_lane0.part_high``) does not occur on the final netlist. Setup after the tree is met by sizing and LVT swaps
alone, and no SLVT cell or useful skew is needed.

11.3 Sign-off
-------------

The sign-off command ran on the final DEF and GDS of this run with eight
cores and ended with ``SIGNOFF PASS``: 27 checks passed and the rest had
nothing to judge. The slack of
every mode and corner, from the sign-off extraction, is given in the
following table in ps.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +29.4     +15.2
func    TT      +238.9    +10.7
func    FF      +305.1    +8.3
shift   SS      +511.3    +15.2
shift   TT      +637.4    +10.7
shift   FF      +704.0    +8.3
======  ======  ========  ========

The other sign-off figures of the run are given in the following table.

============================================  =================================
Figure                                        Value
============================================  =================================
Mean clock arrival, ``clk_core``              201.6 ps (SS), 148.2 ps (TT),
                                              118.6 ps (FF)
Clock skew, largest                           24.8 ps
Clock slew at the registers, TT               31.2 ps (limit 60 ps)
Port registers from the mean arrival          14.7 ps (limit 45 ps)
Router violations, kit's DRC deck             0 and 0 (80,250 markers of rules
                                              that stock blocks also break are
                                              not judged); the deck ran on 44
                                              of 216 windows, and two more
                                              draws of 44 on the same layout
                                              also passed
Power at the workload                         63.7 mW, 40.3 mW of it in the
                                              register files
Static drop                                   1.27% on VDD (8.9 mV, at a clock
                                              leaf buffer) and 1.00% on VSS
                                              (7.0 mV, at ``u_wgt_mem``); limit
                                              2%
Utilization                                   54.4%
============================================  =================================

Each register file is analysed at 8.05 mW (6.05 mW of Liberty power at the
workload and the 2 mW of the limits file). With the straps and stacks of
section 5 the register files drop 7.2 mV on VDD, below the worst cell node.
The record of the drop work is ``runs/ir.rst``.

12. Checks
==========

12.1 Floorplan
--------------

``flow/check_floorplan.tcl`` reads a DEF and the settings and prints one line
for each rule. It exits 1 if any rule fails, and ``make check-floorplan``
fails with it. ``make check-floorplan-final`` runs it on the final DEF. The
rules are given in the following table.

==================  ===========================================================
Rule                Fails when
==================  ===========================================================
outline             width over height differs from 1.5 by 0.015 or more
utilization         the utilization is more than 3 points from 54%, projected
                    before the clock tree and measured after it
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
                    first stage, or a scan flop other than a spare is on no
                    chain
routing_layers      a routing setting or a signal wire reaches above M7
==================  ===========================================================

The rules on the spare cells and the kept nets, and the broken copies that
each of them is seen to fail on, are given in the checks document, section 7.

On the final layout of section 11 every rule passed, with the utilization
measured at 54.4%.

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

12.2 Clocks
-----------

``make check-clocks`` runs ``flow/check_clocks.tcl`` once for each mode. It
reads the final DEF, which holds the netlist, and the extracted SPEF, loads the
SS, TT and FF libraries as three corners, and reads the mode's SDC with the
tree built. Its sinks are the clock pins of every flop that ``clk_core``
reaches, gated branches included, and both clock pins of every register file.
The clock gates are branch points and not sinks. The arrival of the rising
edge at a pin is taken midway between its early and late values, which carry
the 5% derates of the SDC. At each corner the insertion delay is the largest
arrival and the skew is the largest less the smallest. The check fails at a
corner where either is over its limit (350 ps and 80 ps, from the settings or
the variables ``CLOCK_INSERTION_LIMIT`` and ``CLOCK_SKEW_LIMIT``), or where a
sink has no clock. The SDC sets no ``set_max_transition -clock_path``, so the
clock slew is left to sign-off (60 ps at TT on ASAP7).

The check was seen to fail on a bad input. With the skew limit set to 1 ps::

    CLOCK_SKEW_LIMIT=1 make check-clocks CLOCK_MODES=func

it printed ``func   SS  214.2  350.0  15.0  1.0  10060  FAIL`` and the same
for TT and FF, then ``CLOCK CHECK FAILED: func, 3 corners over a limit``, and
make stopped with an error.

12.3 Vt share
-------------

``make check-vt`` runs ``flow/check_vt.py`` on the final netlist. It counts
the cells of each flavour, with fill, tap and decap cells left out, and fails
where SLVT cells are over 28% of them.

12.4 Slices
-----------

``make check-slices`` runs ``flow/slice_check.tcl`` on the final database and
writes ``slice_final.rpt``. It fails where a register of the plan is missing
or lies more than 1.0 um from its planned site.

13. Spare cells
===============

13.1 Clusters
-------------

From release 1.5 the layout holds spare cells, so that a later change of
function can be made in the metal layers alone. The RTL holds none. The stage
``spares`` (``flow/1_spares.tcl``, with its settings under "Spare cells" in
``flow/settings.tcl``) runs between the floorplan and global placement and
places clusters of 19 fixed cells, so that the logic is placed around them.
The gates are LVT like the logic around them, and the registers are the
block's own scan flop. The cells of a cluster are given in the following
table, with their area from the Liberty.

=============================  =====  ==========  ==============================
Cell                           Count  Area (um2)  Use
=============================  =====  ==========  ==============================
``SDFHx1_ASAP7_75t_R``         2      0.72900     a register that can join a
                                                  scan chain
``NAND2xp5``                   2      0.11664     small functions
``NOR2xp33``                   2      0.11664     small functions
``INVx1``                      2      0.08748     small functions
``AOI22xp5``                   1      0.08748     set and clear terms of a flag
``OAI22xp5``                   1      0.08748     set and clear terms of a flag
``AO22x1``                     2      0.26244     read multiplexer bits, hold
                                                  multiplexer of a register
``XOR2xp5``                    1      0.13122     compares and parity
``BUFx2``                      2      0.14580     drive of a long net
``HB1xp67``                    1      0.05832     hold repair
``TIELOx1``                    2      0.08748     ties of the cluster's inputs,
                                                  one for each row
``TIEHIx1``                    1      0.04374     a constant for a change
Cluster                        19     1.95372
=============================  =====  ==========  ==============================

A cluster is two rows high and 3.672 um wide. From west to east, row 0 holds
``flop0 nand0 nor0 inv0 aoi0 buf0 low0 ao0 xor0`` and row 1 holds ``flop1
nand1 nor1 inv1 oai0 buf1 low1 ao1 hold0 high0``. Each instance is named
``spare_<column>_<row>_<cell><index>`` after its grid point (section 13.2)
and its place in the cluster, for example ``spare_3_5_flop0`` or
``spare_3_5_low1``.

The cluster holds no clock gate. Every ``clk_core`` leaf already ends in a
gate (section 6.1), so a spare gate fed from a leaf net would put its
registers behind two gates. They would then be 40 to 60 ps late at SS, which
with the tree's own skew of about 30 ps comes to 70 to 90 ps against the
limit of 80 ps. A spare gate fed from above the leaf gates would be a stage
of another kind than the tree's own at that level. A register added by a
change that needs an enable therefore takes the gated leaf of a register
with the same enable, or sits on an always-enabled leaf and holds its value
through an AO22.

13.2 Sites
----------

The clusters stand on a grid of 9 columns by 6 rows over the core, one point
at the centre of each cell of 19.86 um by 19.80 um. Column 0 is at the west
edge and row 0 at the south edge. The following areas are kept clear:

* each macro with its keep-out, and the soft blockage for hold buffers beside
  its pin edge (section 3),
* the slice bands (section 8), 64.8 um high (48 bits of five rows) and
  centred on the data pins of each bank, from the pin edge of an inverse bank
  to the middle of the lanes and from the pin edge of ``u_wgt_mem`` to the
  east core edge,
* a clock corridor 6 um wide from each clock pin to the middle of the die
  height, where the trunk runs.

A cluster keeps 1 um from these areas and from the core edge, and overlaps
no tap, end cap or other cluster. The stage searches row pairs in steps of
four sites and takes the nearest place that fits with the cluster's centre
within 10 um of its grid point. A point without such a place is dropped.
Every cell is FIXED in the DEF and do-not-touch in the database. The stage
writes ``build/flow/spares.tsv`` with the master, site, orientation and tie
net of every cell.

The first run of the stage placed 47 clusters (893 cells) at the 54 points.
Of these, 38 stand within 2 um of their point and nine moved 5.9 to 8.4 um
to clear a keep-out. The points 4_1, 4_2 and 4_3 fall in the lane band
between the inverse banks and 7_2, 7_3, 8_2 and 8_3 in the beam band east of
``u_wgt_mem``, and all seven were dropped. The clusters of that run are
given by region in the following table. The north band is the top grid row,
and the west, centre and east regions split the five rows below it by
columns.

====================  ======  ========  ================  ====================
Region                Points  Clusters  Per 1,000 um2     Dropped points
====================  ======  ========  ================  ====================
North band (row 5)    9       9         2.5               none
West (columns 0-2)    15      15        2.5               none
Centre (columns 3-5)  15      12        2.0               4_1, 4_2, 4_3
East (columns 6-8)    15      11        1.9               7_2, 7_3, 8_2, 8_3
Core                  54      47        2.2               7
====================  ======  ========  ================  ====================

Five of the nine north-band clusters (columns 1 to 5) lie among the ``pclk``
registers, each within 3.6 um of one in the first routed layout with spare
cells. The ``pclk`` registers lie between x = 35 um and x = 114 um, so the
clusters of columns 0 and 6 to 8 are 15.8 um or more from the nearest one.

The clusters must meet two placement rules on the final layout:

* each of the three places that the planned metal-only change (ECO 2)
  touches has a cluster within 10 um of its nearest register. These are the
  late-edge term of the weight controller (``u_sched.u_weight_ctrl``), the
  ``clk_core`` side of the status channel (``u_cdc``) and the ``pclk`` logic
  of the north band,
* the north band holds at least four clusters among the ``pclk`` registers,
  where a cluster counts when a ``pclk`` register lies within 10 um of it.

13.3 Ties
---------

Every input pin of a cell in row r, the clock pin of the flop included, is
on the net ``spare_<column>_<row>_tie<r>``, which the tie-low cell of that
row drives. Data, scan and enable inputs therefore sit at 0, and a spare flop
adds no load to a clock tree. Outputs have no net, and neither has the
tie-high cell, which a change can use as a constant 1.

The tie-low cell of row 0 drives 20 inputs and that of row 1 drives 19, with
10.9 fF and 9.3 fF of pin capacitance at SS. In the extraction of the layout
with tied clock pins the wire of a tie net adds at most 1.05 fF (run
spares-review-5 of the design review, section 6). The SS Liberty gives the
tie cells no capacitance limit of their own, so the 46 fF limit of the
library's x1 outputs is applied to them, and both nets stay well inside it.
The first layout with spares left the clock pins of the spare flops open,
because the stage tied only pins of signal use and the kit's LEF gives
``CLK`` the clock use. The scan flush failed on it (94 spare flops with
``CLK`` on no net), and the stage now ties pins of both uses.

13.4 Repair, scan and power
---------------------------

The spare cells are fixed and do-not-touch, so repair and the timing ECO
stage do not resize, buffer or remove them. Scan stitching (section 7) skips
every instance named ``spare_*``, so the spare flops stay out of the chains
until a change stitches one in. With their inputs tied and their outputs
open, the spares have no timing path and draw leakage only.

13.5 Area and utilization
-------------------------

A cluster is 1.954 um2, and the 47 clusters of the first run are 91.8 um2,
0.43 points of the core of 21,234.3 um2. The estimate made for release 1.5
was about 48 clusters of 94 um2, which raise the utilization by about 0.44
points, from 54.2% in release 1.4.1 to about 54.6%. This stays inside the
band of 3 points either side of 54% that the floorplan check applies
(section 12.1).

The final layout of release 1.5 measures 54.5% against 54.2% for release
1.4.1 (floorplan check of run layout-spares-3). The rise of 0.3
points is less than the spares' 0.43, because repair and the clock tree of
this layout added less area than those of release 1.4.1.

14. Open items
==============

The open items of the final layout are listed in the following table.

=======================================  ========================================
Item                                     State
=======================================  ========================================
Trunk rule width                         double spacing only, since M5 to M7
                                         have no double width (section 6.1)
Register-file views                      the kit has a typical view and no
                                         layout for the register files, so
                                         their timing at SS and FF, their power
                                         and the drop at their pins are
                                         estimates, and the GDS holds them as
                                         empty cells
DRC coverage                             the kit's deck ran in three draws of
                                         44 of the 216 windows, not on the
                                         whole die
=======================================  ========================================
