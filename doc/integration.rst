..  ==========================================================================
..  integration.rst    Integration of the block at the RU top level
..  ==========================================================================

==============================
Libourne-BF integration notes
==============================

1. Design
=========

``libourne_bf`` is a hard block of 179.820 um by 119.880 um on ASAP7. The RU
ASIC carries four instances, one for each 50 MHz carrier and polarization.
The DFE abuts the west edge of every instance, where the 256-bit sample
stream enters, and the fronthaul compressor sits across a channel to the
east, where the two beams leave. The APB and scan pins lie on the north edge
and the clock and reset of the core on the south edge.

The block is integrated from the views that ``make handoff`` writes from the
routed layout. They are listed in the following table.

==================================  =============================================
View                                Contents
==================================  =============================================
``libourne_bf.gds``                 layout, register files as empty cells
``libourne_bf.lef``                 abstract with pins and cover obstructions
``libourne_bf_slow.lib``,           timing model of the functional mode at SS,
``libourne_bf_typical.lib``,        TT and FF
``libourne_bf_fast.lib``
``libourne_bf.v``,                  routed netlist, with and without the
``libourne_bf_logical.v``           physical-only cells
``libourne_bf_func.sdc``            functional constraints, self-contained
``libourne_bf.sdc``                 the constraints the models were written with
``libourne_bf_slow.spef`` and the   parasitics of the block's own nets
other corners
``clk_core_*.rpt``, ``slice/``,     clock reports, slice-placement script and
``MANIFEST``                        report, checksums and source commit
==================================  =============================================

``make readin`` reads these views into a test top level and checks them
(section 11). Every figure in these notes that is not a specification
value names its run: the sign-off run release-1 of release 1.0, whose views
run readin-3 read, or an earlier read-in run of ``runs/readin.rst``.

2. Instance and placement
=========================

The block uses every metal layer. Signals run on M2 to M7, with M1 inside the
cells, and the supply straps on M8 and M9. The outline has a margin of
0.540 um around the core, which holds the pin wires and the ends of the
supply straps.

An instance may stand in R0 or MX. MX swaps the north and south edges and
keeps the sample pins facing the DFE. MY and R180 turn the sample pins east
and do not suit the RU floorplan.

The origin of every instance (the lower left corner of its outline) must lie
on a grid of 2.160 um in x and y. This is the least common multiple of the
M4 and M5 pitch (0.048 um), the M9 pitch (0.080 um), the site (0.054 um) and
the row (0.270 um), so the signal pins stay on the top's M4 and M5 tracks in
both orientations and the block's straps keep their place on the M9 tracks.
Because the height is not a multiple of the grid, instances stacked north of
each other need a channel of 1.080 um plus a multiple of 2.160 um.

3. Ports
========

3.1 West edge
-------------

The sample pins face the DFE. Each is an M4 shape of 0.084 um by 0.024 um at
the outline, on the M4 tracks (0.012 um plus a multiple of 0.048 um). They
are given in the following table, with positions from the south-west corner
of the R0 outline.

=====================  ===  =====  =====  =====================  ===========
Port                   Dir  Width  Layer  Position y (um)        Clock
=====================  ===  =====  =====  =====================  ===========
``s_axis_tvalid``      in   1      M4     2.412                  clk_core
``s_axis_tuser``       in   1      M4     2.844                  clk_core
``s_axis_tdata``       in   256    M4     3.276 to 117.468,      clk_core
                                          bit 0 first
=====================  ===  =====  =====  =====================  ===========

3.2 East edge
-------------

The beam pins face the compressor across the east channel. They are given in
the following table.

=====================  ===  =====  =====  =====================  ===========
Port                   Dir  Width  Layer  Position y (um)        Clock
=====================  ===  =====  =====  =====================  ===========
``m_axis_tdata``       out  64     M4     35.964 to 82.428,      clk_core
                                          bit 0 first
``m_axis_tvalid``      out  1      M4     83.196                 clk_core
``m_axis_tuser``       out  1      M4     83.916                 clk_core
=====================  ===  =====  =====  =====================  ===========

3.3 North edge
--------------

The register bus, the interrupt and the scan ports lie on the north edge as
M5 shapes of 0.024 um by 0.084 um, on the M5 tracks. They are given in the
following table from west to east.

=====================  ===  =====  =====  =====================  ===========
Port                   Dir  Width  Layer  Position x (um)        Clock
=====================  ===  =====  =====  =====================  ===========
``pclk``               in   1      M5     44.940                 \-
``presetn``            in   1      M5     45.852                 \-
``apb_psel``           in   1      M5     46.764                 pclk
``apb_penable``        in   1      M5     47.676                 pclk
``apb_pwrite``         in   1      M5     48.540                 pclk
``apb_paddr``          in   12     M5     49.452 to 59.340       pclk
``apb_pwdata``         in   32     M5     60.252 to 88.092       pclk
``apb_prdata``         out  32     M5     89.004 to 116.892      pclk
``apb_pready``         out  1      M5     117.804                pclk
``apb_pslverr``        out  1      M5     118.668                pclk
``irq``                out  1      M5     119.580                pclk
``scan_en``            in   1      M5     120.492                \-
``scan_in``            in   8      M5     121.356 to 127.692     \-
``scan_out``           out  8      M5     128.556 to 134.844     \-
=====================  ===  =====  =====  =====================  ===========

Bits 1 and 0 of ``apb_paddr`` reach no register, so the timing views have no
path through them.

3.4 South edge
--------------

The core clock and reset are given in the following table.

=====================  ===  =====  =====  =====================  ===========
Port                   Dir  Width  Layer  Position x (um)        Clock
=====================  ===  =====  =====  =====================  ===========
``clk_core``           in   1      M5     89.916 (midpoint)      \-
``rst_core_n``         in   1      M5     91.932                 \-
=====================  ===  =====  =====  =====================  ===========

The supply pins are described in section 7.

4. Clocks and resets
====================

4.1 Clocks
----------

``clk_core`` runs at 1.1 GHz (909 ps) and ``pclk`` at 250 MHz (4000 ps).
The two are asynchronous, and every crossing inside the block is a
handshake, so the top needs no relation between them.

The insertion delay of ``clk_core`` at each corner is given in the following
table in ps. The insertion is the clock report of the views, taken at the
latest register as the midpoint of its early and late arrival, with the
BUFx4 that the constraints put at the pin. The Liberty clock tree path is
what a top-level timer or tree builder reads from the views, without derate,
and the register arrivals are the block's own, early and late with the 5%
derates (run readin-3). The nominal tap is the mean clock arrival at the
block's registers, from which the port budgets of section 5 count (run
release-1).

======  ===========  ===================  ===================  ========
Corner  Insertion    Liberty clock tree   Register arrivals,   Nominal
                     path, min to max     early to late        tap
======  ===========  ===================  ===================  ========
SS      211.4        172.7 to 204.5       174.4 to 227.2       201.6
TT      158.6        126.7 to 155.0       126.6 to 170.3       148.2
FF      129.4        99.5 to 126.9        99.1 to 138.7        118.6
======  ===========  ===================  ===================  ========

The DFE's launching registers and the compressor's capturing registers must
be clocked at the nominal tap after the clock edge at the ``clk_core`` pin.
The top's tree builder should balance the block's pin against these
registers with the Liberty clock tree path, which it reads from the views.

The same figures for ``pclk`` are given in the following table in ps (runs
readin-3 and release-1). The register bus master must launch and capture at
the nominal tap.

======  ===================  ===================  ========
Corner  Liberty clock tree   Register arrivals,   Nominal
        path, min to max     early to late        tap
======  ===================  ===================  ========
SS      106.1 to 117.5       110.4 to 135.1       124.6
TT      77.2 to 87.6         79.3 to 99.1         91.4
FF      61.1 to 71.2         62.3 to 79.9         73.3
======  ===================  ===================  ========

4.2 Resets
----------

``rst_core_n`` and ``presetn`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer of its own clock, so its clock must run
while it is asserted. Their minimum lengths, from the Libourne-BF block
specification, section 9.2, are given in the following table.

=================  ==========================
Reset              Minimum length
=================  ==========================
``rst_core_n``     64 ``clk_core`` cycles
``presetn``        16 ``pclk`` cycles
=================  ==========================

Either reset may be asserted alone and the two need no order. A core reset
leaves the shadow registers of the ``pclk`` side as they were, so software
commits the configuration again after it. At power-up both are asserted
together for their minimum lengths with both clocks running.

The top must bound each reset net to one period of its clock without clock
latency and leave out its hold check, as the block does
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).

5. Port budgets
===============

The budgets that the top must meet, from the Libourne-BF timing
constraints, section 4, are given in the following table. Each counts from
the clock arrival at the block's budget reference register
(section 4.1), so the top's share is its launching or capturing register's
clock-to-output or setup, plus the wire to the pin. The minimum delays of 0
keep a hold check at every clocked port.

==================================  ========  =============  ==============
Ports                               Clock     Input (ps)     Output (ps)
==================================  ========  =============  ==============
``s_axis_*``                        clk_core  0 to 360       \-
``m_axis_*``                        clk_core  \-             0 to 450
``apb_psel``, ``apb_penable``,      pclk      0 to 2000      \-
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,     pclk      \-             0 to 2000
``apb_pslverr``, ``irq``
``scan_in``, ``scan_out``, shift    clk_core  0 to 2000      0 to 2000
mode, chains 0 to 6
``scan_in[7]``, ``scan_out[7]``,    pclk      0 to 2000      0 to 2000
shift mode
==================================  ========  =============  ==============

The budgets assume a BUFx4 driving every input and 5 fF on every output. In
the routed test top of run readin-3 the beam outputs of the inner instances
kept 98.6 ps of setup slack at SS against 117.5 ps with ideal wires, and the
clock pins of the inner instances were reached 37 ps and 41 ps after the
top's clock port, against 14 ps at the die edge.

The Liberty views cannot credit the clock path that a port register shares
with the reference register, so they read up to 7.5 ps (SS) less slack on
``m_axis_*`` and 6.8 ps on the APB outputs than the block's own timing.
Every port agrees with the block's own slack less that credit within 0.8 ps
(run readin-3).

6. Timing at the top
====================

The top times the block with its Liberty views and the constraints of this
section. Each clock is created at the top's clock port with the period and
uncertainty of the hand-off constraints (setup 25 ps and hold 8 ps on
``clk_core``, setup 120 ps and hold 8 ps on ``pclk``) and propagated. Cell
and net delays are derated by 5%. ``scan_en`` is held at 0 in the functional
mode. Every port delay of section 5 is set at the top's port and shifted by
the arrival at the budget reference register, late for the maximum input
and the minimum output delay and early for the other two.

The timer adds the Liberty clock tree paths without derate, so a top-level
report of clock latency into the block shows a spread of 172.7 to 204.5 ps
at SS, where the block's own derated arrivals spread from 174.4 to 227.2 ps
after the pin (run readin-3).

7. Supply
=========

7.1 Pins and straps
-------------------

The supply pins are straps on M9, running north-south over the full height.
They are given in the following table, with x from the west edge of the
outline.

=====  ========  ==========  ================  ==============  ===========
Net    Straps    Width (um)  West edge x (um)  Pitch (um)      y (um)
=====  ========  ==========  ================  ==============  ===========
VDD    33 + 5    0.600       2.740, then       5.400           0.531 to
                             16.540, 21.340,                   119.349
                             64.540, 118.540,
                             140.140
VSS    33 + 5    0.600       3.940, then       5.400           0.500 to
                             17.740, 22.540,                   119.380
                             60.940, 114.940,
                             136.540
=====  ========  ==========  ================  ==============  ===========

The 33 straps of each net on the 5.4 um pitch carry the grid of the cells.
The five more of each net lie over the register files, beside the pair of
the pitch, and feed the macros' M4 stripes only. All 38 are pins.

The top continues each strap on M9 over the pin, with the same width, and
joins the straps by M8 straps in the channels. M8 must not cross the block,
which uses it for its own grid, and must keep 1.0 um from the outline, the
spacing of a wide M8 shape to the block's own M8. R0 and MX keep the straps
of every instance in one column at the same x, so a column of instances
shares its straps.

The abstract has no obstruction on M9, which holds nothing but the supply
pins, so the top's straps may land on them. In run readin-3 the test top
joined both nets of four instances through 304 M9 straps over the pins with
no rule marker.

7.2 Static drop
---------------

The specification limits the static drop to 2% on each rail. The drop of
the top grid adds to the block's own, so the two share that limit. The
block's figure, taken with ideal supplies at its M9 pins, and the share left
for the top grid are given in the following table (run release-1).

======  ============  ===============  ======  =========
Rail    Block drop    Worst node       Limit   Top share
======  ============  ===============  ======  =========
VDD     1.27%         clock leaf       2%      0.73%
        (8.9 mV)      buffer
VSS     1.00%         ``u_wgt_mem``    2%      1.00%
        (7.0 mV)
======  ============  ===============  ======  =========

The top's share is the limit less the block's drop, 5.1 mV on VDD and
7.0 mV on VSS at 0.7 V. The earlier layout of signoff-4 dropped 3.32% at the
register files and left no share (``runs/ir.rst``).

The drop analysis takes each register file at its Liberty power at the
workload plus 2 mW, 8.05 mW in all. The block draws 63.7 mW at the workload,
40.3 mW of it in the register files (run release-1).

8. Routing, halos and keep-outs
===============================

No top wire may cross the block except to reach its pins. The rules are
listed in the following table.

==============================  ==============================================
Layer or area                   Rule
==============================  ==============================================
M1 to M7 over the outline       no top routing, except the wire that enters a
                                pin
M8 over the outline             no top shapes
M9 over the outline             top supply straps over the VDD and VSS pins
                                only
West edge                       the DFE abuts, and its wires meet the pins
                                on M4 tracks straight across
East edge                       the compressor's wires meet the pins on M4
North and south edges           wires enter the pins on M5 from the channel
Top cells near the outline      none inside the outline
==============================  ==============================================

The cover obstructions of the abstract enforce the first rule. In runs
readin-2 and readin-3 the router reached all 1,708 signal pins of four
instances with no top metal inside an outline but at the pins, and with no
rule marker on any signal net. The earlier abstract of signoff-4 did not. Its
obstructions stopped short of the outline on every signal layer, and the
router used the free tracks along the north and south edges for 110 shapes
in run readin-1. A top blockage over the whole outline on M2 to M7 cut the
pins off in a trial (4,120 rule markers), so an abstract of that kind needs
a blockage that leaves the pins free.

In runs readin-1 to readin-3 a channel of 18.4 um between two instances
carried the 202 APB and scan nets of both, and a channel of 9.7 um the
clocks and resets of two instances, with no rule marker away from the
blocks.

9. Scan
=======

Full scan uses eight chains. Each is entered at ``scan_in[i]`` and leaves at
``scan_out[i]``, and holds the flops of one clock, as the following table
gives (the scan flush check on the placed netlist, Libourne-BF scan and
reset checks, section 1.4).

=====  ==========  ======  ===============
Chain  Clock       Flops   ``scan_out``
=====  ==========  ======  ===============
0      clk_core    1,435   inverted
1      clk_core    1,436   as driven
2      clk_core    1,436   as driven
3      clk_core    1,435   inverted
4      clk_core    1,436   as driven
5      clk_core    1,436   as driven
6      clk_core    1,436   as driven
7      pclk        1,723   inverted
=====  ==========  ======  ===============

The chains shift at 100 MHz on both clocks (shift mode, 10 ns), with
``scan_en`` high. The top's test controller drives ``scan_en``, which must be
low in the functional mode. ``scan_out`` is gated by ``scan_en`` and reads 0
while it is low. Chains 0 to 6 take ``clk_core`` and chain 7 ``pclk``, so the
tester must pulse both clocks while shifting.

10. What the views do not model
===============================

The views describe the functional mode only, and leave out the items in the
following table.

==========================================  =================================
Item                                        Consequence for the top
==========================================  =================================
Shift mode                                  scan ports have no arcs in the
                                            Liberty views (``scan_out`` has no
                                            timing group). Time shift from the
                                            budgets of section 5
Asynchronous resets and ``scan_in``         the bounds of one period appear as
                                            plain setup arcs to ``clk_core``
                                            or ``pclk``. Constrain them at the
                                            top as section 4.2 states
Clock reconvergence inside the block        outputs read up to 8.3 ps
                                            pessimistic at SS (section 5)
Derate of the clock tree paths              the Liberty paths carry none
                                            (section 6)
Power                                       the Liberty views hold no power
                                            or leakage. Use the block's
                                            figures of section 7.2
Supply ports of the netlist                 ``libourne_bf.v`` has no VDD or
                                            VSS ports
Clock pins in the abstract                  ``clk_core`` and ``pclk`` are
                                            marked USE SIGNAL in the LEF
Register files                              typical view only, derated by 10%
                                            in every corner
Shift-mode constraints                      the hand-off SDC is functional;
                                            the shift-mode file of the block
                                            sources a helper of the sign-off
                                            procedures and is not handed off
==========================================  =================================

11. Read-in check
=================

``make readin`` reads the views from ``READIN_VIEWS`` (default
``build/handoff``) and writes its results to ``READIN_BUILD`` (default
``build/readin``). ``READIN_LEF`` replaces the abstract, for a test of a
changed copy. It runs two sessions of the router on four threads, one
that times the hand-off netlist with its parasitics and the
hand-off constraints (``flow/readin_block.tcl``), and one that builds a test
top from the abstract and the Liberty views (``flow/readin.tcl``). It takes
about 15 s.

The test top holds four instances in one column, R0, MX, R0 and MX from
south to north, with a margin of 4.3 um west, an east channel of 17.3 um,
and channels of 18.4, 9.7 and 18.4 um between them. Every signal pin gets a
top port, on the die edge straight across from it or, for the pins in a
channel, on the side edges in the order of the pins. The top's M9 straps
continue the block's supply pins and M8 straps join them in the channels.
The top nets are routed on M2 to M7.

The rules are listed in the following table. The script prints one line for
each and fails if any fails.

==============  ==============================================================
Rule            Fails when
==============  ==============================================================
views           a view is missing
pin_lists       the LEF, any Liberty view and the netlist differ in a signal
                pin, its direction or a bus width
constraints     a clock, an uncertainty, a derate or a port delay of the
                hand-off constraints cannot be read
clock_model     the Liberty clock tree paths, derated, differ from the
                block's earliest and latest register arrival by more than
                3.0 ps
clock_record    the insertion delay of the views differs from the hand-off
                clock report of its corner by more than 0.1 ps
budgets         at the budgets, with the top's wires ideal, a port's slack
                through the Liberty views differs from the block's own less
                its reconvergence credit by more than 1.5 ps, or only one of
                them has a path
placement       an instance is off the 2.160 um grid, in another
                orientation, outside the die or on another, or a signal pin
                is off its layer's tracks
ports           a pin lies off the outline, or a port is not placed
supply          a supply pin is off its net, or a part of VDD or VSS is cut
                off from the top grid
routing         global or detailed routing stops
connection      a signal pin has no top port, or the wiring has an open
pin_access      a signal pin is not met by its net's metal on its own layer
over_block      top metal lies inside an outline away from the pins of its
                net (0.060 um around a pin is allowed on any layer)
obstruction     top metal covers an obstruction of the abstract, except where
                both cover a pin of that net
boundary_drc    the router's checker reports a marker inside an outline or
                within 1 um of it
top_drc         the checker reports any other marker
==============  ==============================================================

The check does not repeat any check of the sign-off command, and the
figures of the block that it compares come from the views themselves. Its
results are given in the following table (``runs/readin.rst``).

==========  ==============================  ==================================
Run         Views                           Failed rules
==========  ==============================  ==================================
readin-1    signoff-4                       ``over_block`` (110 shapes),
                                            ``boundary_drc`` (30 markers at
                                            pins)
readin-2    handoff-1                       ``obstruction`` and
                                            ``boundary_drc``, the 264 top M9
                                            straps on the M9 cover
readin-3    release-1                       none
==========  ==============================  ==================================

The check was seen to fail on two copies of the handoff-1 abstract, one with
a pin removed and one with a pin moved 3 um into the obstruction.
