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
routed layout. They are listed in the following table. Every release has
the same files. Those of release 1.1 were written from the layout of ECO 1
by a target of that release (section 13), and those of release 1.2 by
``make handoff`` again (section 14).

==================================  =============================================
View                                Contents
==================================  =============================================
``libourne_bf.gds``                 layout, register files as empty cells
``libourne_bf.lef``                 abstract with pins and cover obstructions
``libourne_bf_slow.lib``,           timing model of the functional mode at SS,
``libourne_bf_typical.lib``,        TT and FF
``libourne_bf_fast.lib``
``libourne_bf_shift_slow.lib``,     timing model of the shift mode at SS, TT
``libourne_bf_shift_typical.lib``,  and FF
``libourne_bf_shift_fast.lib``
``libourne_bf.v``,                  routed netlist, with and without the
``libourne_bf_logical.v``           physical-only cells
``libourne_bf_func.sdc``,           constraints of the functional and the shift
``libourne_bf_shift.sdc``           mode, self-contained
``libourne_bf.sdc``,                the constraints the functional and the shift
``libourne_bf_shift_timer.sdc``     models were written with
``libourne_bf_slow.spef`` and the   parasitics of the block's own nets
other corners
``clk_core_*.rpt``, ``slice/``,     clock reports, slice-placement script and
``MANIFEST``                        report, checksums and source commit
==================================  =============================================

Each timing model is written in a router session of its own corner and
mode, from constraints that set no driving cell and no input slew on any
port, so that no arc holds a driver at the clock port. The models carry
cell and net delays without the 5% derates, which the top applies, and
setup and hold values with them.

``make readin`` reads these views into a test top level and checks them in
both modes (section 11), and ``make view-check`` compares the models with
the block timed flat (section 12). Every figure in these notes that is not
a specification value names its run: the sign-off run release-1 of release
1.0, whose views run readin-3 read, an earlier read-in run, or the runs
handoff-4 (which added the shift views), readin-4 and viewcheck-1 on the
same layout. The runs are described in the run records of the hand-off
views and of the top-level read-in. Sections 13 to 15 give what releases
1.1, 1.2 and 1.3 change for the top, with the runs of each release, and
section 16 gives the 1.25 GHz grade of release 1.4.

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

From release 1.4 the block also has a 1.25 GHz grade, with ``clk_core`` at
800 ps. The self-contained ``libourne_bf_func.sdc`` takes the ``clk_core``
period in ps from ``CORE_PERIOD_PS``, read as a Tcl variable and then from
the environment, and uses 909 when neither is set. A top of the faster
grade must set it to 800. The figures of sections 4 to 15 are those of
the 1.1 GHz grade, and section 16 gives the views of each grade.

The insertion delay of ``clk_core`` at each corner is given in the following
table in ps. The insertion is the clock report of the views, taken at the
latest register as the midpoint of its early and late arrival, with the
BUFx4 that the constraints put at the pin. The Liberty clock tree path is
what a top-level timer or tree builder reads from the views, without derate,
and the register arrivals are the block's own, early and late with the 5%
derates. The nominal tap is the mean clock arrival at the block's 10,703
``clk_core`` flops, from which the port budgets of section 5 count. The
figures are those of the release 2.0 layout, from its hand-off views (run
figures-2.0, ``make integration-figures``). This section is the one place
that gives the tap.

======  ===========  ===================  ===================  ========
Corner  Insertion    Liberty clock tree   Register arrivals,   Nominal
                     path, min to max     early to late        tap
======  ===========  ===================  ===================  ========
SS      255.2        216.3 to 260.8       207.3 to 276.3       241.5
TT      190.3        162.0 to 193.8       155.1 to 205.2       180.0
FF      155.1        130.9 to 157.5       125.3 to 166.7       145.3
======  ===========  ===================  ===================  ========

The DFE's launching registers and the compressor's capturing registers must
be clocked at the nominal tap after the clock edge at the ``clk_core`` pin.
The top's tree builder should balance the block's pin against these
registers with the Liberty clock tree path, which it reads from the views.

The same figures for ``pclk``, with the tap taken over its 1,726 flops, are
given in the following table in ps (run figures-2.0). The register bus
master must launch and capture at the nominal tap.

======  ===================  ===================  ========
Corner  Liberty clock tree   Register arrivals,   Nominal
        path, min to max     early to late        tap
======  ===================  ===================  ========
SS      131.3 to 153.3       126.6 to 163.5       145.9
TT      96.8 to 115.1        93.2 to 122.5        108.1
FF      77.6 to 93.9         74.7 to 99.9         87.2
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
==================================  ========  =============  ==============

The budgets of the scan ports in shift mode are given in section 9.2.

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

Shift mode is timed in the same way with the shift views, both clocks at
10 ns with the same uncertainty, ``scan_en`` held at 1 and the scan budgets
of section 9.2. The functional ports carry no data while the chains shift.
The shift constraints bound them to one functional period, which the shift
views give as plain setup arcs on the inputs and leave out on the outputs,
so the top times these ports in the functional mode alone.

The timer adds the Liberty clock tree paths without derate, so a top-level
report of clock latency into the block shows a narrower spread at SS than
the block's own derated arrivals after the pin (section 4.1).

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

9.1 Chains
----------

Full scan uses eight chains. Each is entered at ``scan_in[i]``, leaves at
``scan_out[i]`` and holds the flops of one clock. The chains of the release
layout are given in the following table, from its stitch report (run
release-1). The scan flush check traced the same lengths on the placed
netlist (Libourne-BF scan and reset checks, section 1.4).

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
``scan_en`` high. Chains 0 to 6 take ``clk_core`` and chain 7 ``pclk``, so
the tester must pulse both clocks while shifting. ``scan_out`` is gated by
``scan_en`` and reads 0 while it is low.

9.2 Shift budgets
-----------------

The budgets of the scan ports in shift mode, from
``libourne_bf_shift.sdc``, are given in the following table. Each delay
counts from the clock arrival at the budget reference register of its
clock (section 4.1), as the functional budgets do, and the uncertainty is
that of the functional mode.

=====================  ========  ======  =============  ==============
Ports                  Clock     Period  Input (ps)     Output (ps)
=====================  ========  ======  =============  ==============
``scan_in[0:6]``       clk_core  10 ns   0 to 2000      \-
``scan_out[0:6]``      clk_core  10 ns   \-             0 to 2000
``scan_in[7]``         pclk      10 ns   0 to 2000      \-
``scan_out[7]``        pclk      10 ns   \-             0 to 2000
=====================  ========  ======  =============  ==============

The worst slack of the scan ports of one instance at these budgets,
through the shift views with the top's wires ideal, is given in the
following table in ps (run readin-4). Every scan port of the four
instances gave the block's own slack less its reconvergence credit within
0.7 ps.

======  ============  ============  ============  ============
Corner  ``scan_in``   ``scan_in``   ``scan_out``  ``scan_out``
        setup         hold          setup         hold
======  ============  ============  ============  ============
SS      7,739.3       32.1          7,610.8       102.4
FF      7,813.3       10.4          7,759.4       51.1
======  ============  ============  ============  ============

The hold slack of ``scan_in`` at FF is 10.4 ps at the budget's minimum
delay of 0, so the top's scan source must not launch earlier than the
budget allows.

9.3 ``scan_en``
---------------

``scan_en`` belongs to no clock. The block's constraints hold it by case
analysis, at 0 in the functional mode and at 1 in shift, so neither set of
views has an arc for it, and the top must hold it in the same way: a
static 0 with ``set_case_analysis 0`` in functional timing, and 1 in shift
timing. The test controller drives it, and it must stay low in functional
operation.

Inside the block ``scan_en`` drives a tree of 641 buffers and inverters
(435 buffers and 206 inverters). The pins that it reaches in the release 2.0
layout are given in the following table (run figures-2.0). The clock gates
are those of the RTL, those that synthesis infers and the always-enabled
leaf gates of the clock tree. The top sees one pin of 3.33 fF at each
instance (SS view).

===================================  ======
Pins                                 Count
===================================  ======
SE of the scan flops                 12,429
SE of the clock gates                1,732
Inputs of the ``scan_out`` gates     8
Total                                14,169
===================================  ======

The change of ``scan_en`` between shift and capture is timed in neither
mode. Timed as a data input of each clock from an input delay of 0, with
the block's uncertainty and derates, the tree needs the setup and hold at
the pin given in the following table in ps (run figures-2.0). The test
controller must change ``scan_en`` no later than the setup before the next
edge of either clock at the pins, and no sooner than the hold after the
edge before it. On ``clk_core`` the SE pins of the clock gates set the
setup, because their clock pins lie ahead of the flops in the tree.

======  ==========  ==========  ==========  ==========
Corner  clk_core    clk_core    pclk        pclk
        setup       hold        setup       hold
======  ==========  ==========  ==========  ==========
SS      1,588.9     174.3       1,016.4     69.0
FF      756.7       118.3       541.9       58.3
======  ==========  ==========  ==========  ==========

10. What the views do not model
===============================

The views leave out the items in the following table.

==========================================  =================================
Item                                        Consequence for the top
==========================================  =================================
``scan_en``                                 no arc in either mode. Hold it
                                            by case analysis and time its
                                            changes from section 9.3
Functional ports in shift mode              the bounds of one period appear
                                            as plain setup arcs on the inputs
                                            and are left out on the outputs.
                                            Time them in the functional mode
Asynchronous resets, and ``scan_in`` in     the bounds of one period appear as
the functional views                        plain setup arcs to ``clk_core``
                                            or ``pclk``. Constrain them at the
                                            top as section 4.2 states
``scan_out`` in the functional views        no timing group, since it reads 0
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
==========================================  =================================

11. Read-in check
=================

``make readin`` reads the views from ``READIN_VIEWS`` (default
``build/handoff``) and writes its results to ``READIN_BUILD`` (default
``build/readin``). ``READIN_LEF`` replaces the abstract, for a test of a
changed copy. It runs four sessions of the router, on four threads
unless ``PNR_THREADS`` is given. Two time the hand-off netlist with its
parasitics and the constraints of each mode (``flow/readin_block.tcl``).
The third builds a test top from the abstract and the functional views
(``flow/readin.tcl``), and the fourth times the same top netlist through
the shift views at SS and FF (``flow/readin_shift.tcl``). It takes about
18 s.

The test top holds four instances in one column, R0, MX, R0 and MX from
south to north, with a margin of 4.3 um west, an east channel of 17.3 um,
and channels of 18.4, 9.7 and 18.4 um between them. Every signal pin gets a
top port, on the die edge straight across from it or, for the pins in a
channel, on the side edges in the order of the pins. The top's M9 straps
continue the block's supply pins and M8 straps join them in the channels.
The top nets are routed on M2 to M7.

The rules are listed in the following table. The functional session
checks them all, and the shift session checks ``views``, ``pin_lists``,
``constraints``, ``clock_model``, ``clock_record`` and ``budgets`` with the
shift views, the shift clock reports and the budgets of the scan ports.
Each session prints one line for each rule and a verdict, and the target
fails unless both verdicts pass.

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
results are given in the following table (run record of the top-level
read-in).

==========  ==============================  ==================================
Run         Views                           Failed rules
==========  ==============================  ==================================
readin-1    signoff-4                       ``over_block`` (110 shapes),
                                            ``boundary_drc`` (30 markers at
                                            pins)
readin-2    handoff-1                       ``obstruction`` and
                                            ``boundary_drc``, the 264 top M9
                                            straps on the M9 cover
readin-3    release-1                       none (functional mode only)
readin-4    handoff-4                       none in either mode
readin-5    handoff-4, shift SS view        shift ``views``
            removed
readin-6    handoff-4, functional views     shift ``budgets``, 128 port
            given as the shift views        slacks (no hold arc on
                                            ``scan_in``, no arc on
                                            ``scan_out``)
==========  ==============================  ==================================

The check was seen to fail on two copies of the handoff-1 abstract, one with
a pin removed and one with a pin moved 3 um into the obstruction, and on
the two broken sets of shift views of runs readin-5 and readin-6.

12. View check
==============

``make view-check`` compares the clock-to-output, setup and hold arcs of the
Liberty views with the block timed flat, from the hand-off netlist, its
parasitics and the self-contained constraints of the mode less their
driving cells. ``make handoff`` runs it before it writes the manifest, on
the views it has just written. It runs one router session for each mode at
SS and at FF, on the sample ports given in the following table.

=====  ========  ===========================================================
Mode   Clock     Ports
=====  ========  ===========================================================
func   clk_core  ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tdata[0]``,
                 ``s_axis_tdata[255]``, ``m_axis_tvalid``, ``m_axis_tuser``,
                 ``m_axis_tdata[0]``, ``m_axis_tdata[63]``
func   pclk      ``apb_psel``, ``apb_pwrite``, ``apb_paddr[11]``,
                 ``apb_pwdata[31]``, ``apb_prdata[0]``, ``apb_prdata[31]``,
                 ``apb_pready``, ``apb_pslverr``, ``irq``
shift  clk_core  ``scan_in[0]``, ``scan_in[3]``, ``scan_in[6]``,
                 ``scan_out[0]``, ``scan_out[3]``, ``scan_out[6]``
shift  pclk      ``scan_in[7]``, ``scan_out[7]``
=====  ========  ===========================================================

Each arc is read at the first and the third point of each index of its
table. The flat block then gets the same conditions: the slew of the table
point at the clock port and at the data port, and at an output the load of
the table point less the output pin's capacitance, which the load index of
a view includes and a top adds to its own load. There is no driving cell
and no clock uncertainty. A clock-to-output value of a view is multiplied by
the derate of its side (1.05 late, 0.95 early), as the top applies it, and
is compared with the arrival at the output. A setup or hold value is
compared with the period less the setup slack, or the negated hold slack,
from an input delay of 0.

The tolerance is 1.0 ps. A BUFx4 at the clock port moves the flat
clock-to-output of ``m_axis_tvalid`` by 18.6 to 22.2 ps at SS and 7.6 to
9.0 ps at FF (run viewcheck-2), and the views print two decimals. The check
also fails where a view and the flat block do not both time a path. The
largest difference of each group is given in the following table in ps,
for the release views (run viewcheck-1) and the views of run handoff-4.

==========  =========  =========  =========  =========
Group       SS,        SS,        FF,        FF,
            release-1  handoff-4  release-1  handoff-4
==========  =========  =========  =========  =========
s_axis      -0.15      -0.15      -0.17      -0.17
m_axis      +0.64      +0.64      +0.37      +0.37
apb_in      +0.47      +0.47      -0.36      -0.36
apb_out     +0.54      +0.54      +0.32      +0.32
irq         +0.46      +0.46      +0.31      +0.31
scan_in     no view    -0.06      no view    -0.07
scan_out    no view    +0.61      no view    +0.42
==========  =========  =========  =========  =========

The functional views of release-1 already agreed with flat timing, and
handoff-4 wrote them again byte for byte. The late clock-to-output arcs
read 0.2 to 0.7 ps more than flat timing on every output, and every other
arc agrees within 0.5 ps. Views written by the router with a BUFx4 at
every input, with a slew of 40 ps at the clock ports or with a source
latency on ``clk_core`` gave the same arcs (runs viewcheck-2, viewcheck-5 and
viewcheck-6), so this router's models do not count a driver at the clock
port. The check failed on views written before the clock tree was
propagated and on a copy of the FF view with 8 ps added to the arcs of
``m_axis_tvalid`` (runs viewcheck-3 and viewcheck-4).

13. Release 1.1 (ECO 1)
=======================

Release 1.1 adds ``AUTO_RESEED``, bit 3 of ``CONTROL``, with its mirror in
bit 11 of ``STATUS`` (Libourne-BF register interface, sections on
``CONTROL`` and ``STATUS``). The change is laid into the routed layout of
release 1.0.1 by a script stage that moves no cell of it (run record of
ECO 1). ``make eco1-handoff`` writes the views of release 1.1 into
``build/eco1/handoff``, with the same rules, checks and file names as
``make handoff``, and its manifest names both the ECO's database and the
release database that the ECO started from. ``make handoff`` still writes
the views of release 1.0.1 from the frozen release layout. The figures of
this section are from run release-1.1 (``make signoff``, whose ECO part
writes these views) and run readin-8 (``make eco1-readin``). The ``eco1-``
targets named in this section are those of release 1.1 (``0b410e0``), and
release 1.2 has none of them.

13.1 What changes for the top
-----------------------------

What the top sees of release 1.1 against release 1.0.1 is given in the
following table.

==================================  ==========================================
Item                                Release 1.1 against release 1.0.1
==================================  ==========================================
Abstract (``libourne_bf.lef``)      byte for byte the same: outline, pins,
                                    obstructions and supply pins unchanged
Ports of the netlists               the same names, directions and widths
Register map                        ``CONTROL`` bit 3 and ``STATUS`` bit 11
                                    are new. With bit 3 written 0 the block
                                    acts as release 1.0 at every port and
                                    register
Scan chains                         chains 2, 3 and 7 are longer, and
                                    ``scan_out[7]`` no longer inverts
                                    (section 13.2)
Functional and shift views          APB input setup arcs up to 171.2 ps
                                    longer and hold arcs up to 27.7 ps
                                    shorter at SS, ``pclk`` minimum period
                                    28.5 ps longer (section 13.3); no arc
                                    of another port moved by more than
                                    1.3 ps
Self-contained SDC files            same budgets; the budget reference
                                    register of each clock is chosen again
                                    on the ECO layout (section 13.3)
Clock tree                          ``clk_core`` insertion 211.5 ps and skew
                                    22.5 ps at SS, against 211.4 ps and
                                    22.5 ps
==================================  ==========================================

13.2 Scan chains
----------------

The ECO's seven new flops join the chain of their clock. The chains of
release 1.1, as the scan flush check traced them on the ECO netlist, are
given in the following table. The rows not listed are as in section 9.1.

=====  ==========  =================  =================  ======================
Chain  Clock       Flops, 1.0.1       Flops, 1.1         ``scan_out``, 1.1
=====  ==========  =================  =================  ======================
2      clk_core    1,436              1,438              as driven (unchanged)
3      clk_core    1,435              1,437              inverted (unchanged)
7      pclk        1,723              1,726              as driven (was
                                                         inverted)
=====  ==========  =================  =================  ======================

A tester program of release 1.0.1 therefore needs three more shift cycles
on chain 7 and two on chains 2 and 3, and must expect ``scan_out[7]`` with
the other polarity. The shift budgets of section 9.2 are unchanged.

13.3 Timing views
-----------------

``make eco1-views-diff`` compares the largest entry of each port arc of the
views of release 1.1 with that of release 1.0.1, pin by pin. The arcs that
moved by more than 1.0 ps are all on the APB inputs, apart from the
minimum periods. The largest moves are given in the following table in ps.

=========================  ========  ===========  ===========  ===========
Arc                        Corner    Release      Release      Change
                                     1.0.1        1.1
=========================  ========  ===========  ===========  ===========
``apb_paddr[5]`` setup     SS        817.5        988.7        +171.2
``apb_pwrite`` setup       SS        745.2        889.8        +144.7
``apb_psel`` setup         SS        693.8        763.1        +69.3
``apb_paddr[5]`` setup     FF        409.4        477.5        +68.1
``apb_paddr[5]`` hold      SS        -11.5        -39.2        -27.7
``apb_paddr[5]`` hold      FF        6.3          -8.4         -14.7
``pclk`` minimum period    SS        1,400.7      1,429.2      +28.5
``clk_core`` minimum       FF        486.8        491.7        +4.9
period
=========================  ========  ===========  ===========  ===========

The address decode of the register read and the command payload now
reach ``AUTO_RESEED`` and the ``STATUS`` mirror, which lengthens the paths
from ``apb_paddr``, ``apb_pwrite`` and ``apb_psel``. The longest APB input
setup arc, 988.7 ps at SS, with the input budget of 2,000 ps fits the
4,000 ps ``pclk`` period with about 1 ns to spare. The hold arcs only grew
more negative, which eases hold at the top. The shift views show the same
changes on the APB inputs, and the scan ports moved by 1.3 ps at most
(``scan_in[7]`` setup at SS, 80.9 to 79.6 ps).

The self-contained SDC files keep every budget. Their reference registers,
the ones nearest the mean clock arrival, are now
``u_sched.u_recip.g_step[1].partial_2_low[23]`` for ``clk_core`` and
``u_cdc.status_mirror_p[264]`` for ``pclk``, since the new flops moved the
mean. The read-in's budget check, which times every port against the
block's own slack through these constraints, passed (section 13.4).

The view check of section 12 passed on the views of release 1.1, with
these largest differences in ps: ``s_axis`` -0.16 (SS) and -0.17 (FF),
``m_axis`` +0.64 and +0.37, ``apb_in`` +0.39 and +0.51, ``apb_out`` +0.54
and +0.32, ``irq`` +0.46 and +0.31, ``scan_in`` -0.07 and -0.07,
``scan_out`` +0.61 and +0.42.

13.4 Read-in
------------

``make eco1-readin`` runs the read-in of section 11 on the views of release
1.1, with their own abstract. Every check passed in both modes, at SS and
FF (run readin-8): the four instances' port slacks agree with the block's
own slack less its reconvergence credit within 0.8 ps in the functional
mode (406 ports) and in shift (16 scan ports), and the routed test top has
no wiring fault and no rule marker.

14. Release 1.2
===============

Release 1.2 holds ``AUTO_RESEED`` in its sources and is built again from
RTL on the floorplan, pins, grid, slices, scan plan and stage scripts of
release 1.1. Its function is that of release 1.1: the synthesized netlist
is proved equal to the routed netlist of release 1.1, register by register
and at every output (run record of release 1.2). ``make handoff`` writes its
views into ``build/handoff``. The figures of this section are from run
release-1.2 (``make signoff``) and run readin-9 (``make readin``).

14.1 What changes for the top
-----------------------------

What the top sees of release 1.2 against release 1.1 is given in the
following table.

==================================  ==========================================
Item                                Release 1.2 against release 1.1
==================================  ==========================================
Abstract (``libourne_bf.lef``)      byte for byte that of release 1.1 (and
                                    1.0.1); the hand-off's pin check holds
                                    it to the pin list of release 1.1
Ports of the netlists               the same names, directions and widths
Register map                        the same
Scan chains                         new lengths and polarities, since the
                                    flops are placed and stitched again
                                    (section 14.2)
Functional and shift views          every port's arcs moved, by up to
                                    130.4 ps at SS (section 14.3)
Self-contained SDC files            same budgets, new budget reference
                                    registers (section 14.3)
Clock tree                          ``clk_core`` insertion 218.0 ps and skew
                                    24.8 ps at SS, against 211.5 ps and
                                    22.5 ps
==================================  ==========================================

14.2 Scan chains
----------------

The chains of release 1.2, as the scan flush check traced them on the
routed netlist, are given in the following table beside those of release
1.1.

=====  ==========  ==============  ==============  ==================
Chain  Clock       Flops, 1.1      Flops, 1.2      ``scan_out``, 1.2
=====  ==========  ==============  ==============  ==================
0      clk_core    1,435           1,436           as driven (was
                                                   inverted)
1      clk_core    1,436           1,436           as driven
2      clk_core    1,438           1,436           as driven
3      clk_core    1,437           1,437           inverted
4      clk_core    1,436           1,436           as driven
5      clk_core    1,436           1,436           as driven
6      clk_core    1,436           1,437           inverted (was as
                                                   driven)
7      pclk        1,726           1,726           as driven
=====  ==========  ==============  ==============  ==================

A tester program of release 1.1 must be written again for the new lengths
and the polarity of ``scan_out[0]`` and ``scan_out[6]``. The shift budgets
of section 9.2 are unchanged.

14.3 Timing views
-----------------

``make views-diff VIEWS_BEFORE=...`` compares the largest entry of each port
arc of the views of release 1.2 with that of release 1.1, pin by pin. With
every cell placed again, 702 arcs of the functional view at SS and 665 at
FF moved by more than 1.0 ps. The largest moves are given in the following
table in ps.

==============================  ========  ===========  ===========  ===========
Arc                             Corner    Release      Release      Change
                                          1.1          1.2
==============================  ========  ===========  ===========  ===========
``apb_pwdata[26]`` setup        SS        133.4        263.8        +130.4
``apb_paddr[11]`` setup         SS        1,049.9      937.8        -112.1
``m_axis_tdata[60]`` clock to   SS        655.3        745.7        +90.4
output
``m_axis_tdata[53]`` clock to   SS        732.4        779.6        +47.2
output
``s_axis_tdata[66]`` hold       SS        72.7         117.5        +44.7
``s_axis_tdata[66]`` hold       FF        73.2         87.2         +14.0
``apb_pwdata[26]`` setup        FF        77.4         128.2        +50.7
``pclk`` minimum period         SS        1,429.2      1,490.4      +61.2
``clk_core`` minimum period     SS        886.9        896.7        +9.9
==============================  ========  ===========  ===========  ===========

The APB logic was placed again, and its address setup arcs fell by up to
112.1 ps while the write-data arcs grew by up to 130.4 ps. The
longest APB input setup arc, 937.8 ps at SS, with the input budget of
2,000 ps fits the 4,000 ps ``pclk`` period with about 1 ns to spare. The
longest beam clock-to-output arc, 779.6 ps at SS, includes the block's clock
insertion, and sign-off timed every output against its 450 ps budget with
140.5 ps to spare. The sample inputs' hold arcs grew by up to 44.7 ps at SS
and 14.0 ps at FF, where the largest is 87.8 ps (``s_axis_tdata[89]``). The top must time its
sample wires with the new views.

The self-contained SDC files keep every budget. Their reference registers
are now ``u_sched.u_recip.divisor_delay[42]`` for ``clk_core`` and
``u_cdc.status_mirror_p[294]`` for ``pclk``.

The view check of section 12 passed on the views of release 1.2, with
these largest differences in ps: ``s_axis`` -0.26 (SS) and -0.29 (FF),
``m_axis`` +0.55 and +0.39, ``apb_in`` -0.42 and -0.44, ``apb_out`` +0.47
and +0.29, ``irq`` +0.44 and +0.24, ``scan_in`` -0.03 and -0.04,
``scan_out`` +0.68 and +0.43.

14.4 Read-in
------------

``make readin`` runs the read-in of section 11 on the views of release 1.2
(run readin-9). Every check passed in both modes, at SS and FF: the four
instances' port slacks agree with the block's own slack less its
reconvergence credit within 0.8 ps in the functional mode (406 ports) and
0.7 ps in shift (16 scan ports), and the routed test top has no wiring
fault and no rule marker.

15. Release 1.3
===============

Release 1.3 adds clock gating on the floorplan, pins, grid, slices, scan
plan and stage scripts of release 1.2. A gate ahead of each register-file
clock pin opens only with that port's ``ren`` or ``wen``, and synthesis
replaces the enable multiplexers of the seldom-loaded registers by clock
gates (specification, section 9.1). The function is that of release 1.2:
the synthesized netlist is proved equal to that of release 1.2, register by
register and at every output but the scan outputs, with each clock gate
read as the enable of its registers (run record of release 1.3). The
figures of this section are from run release-1.3 (``make signoff``) and run
readin-10 (``make readin``).

15.1 What changes for the top
-----------------------------

What the top sees of release 1.3 against release 1.2 is given in the
following table.

==================================  ==========================================
Item                                Release 1.3 against release 1.2
==================================  ==========================================
Abstract (``libourne_bf.lef``)      byte for byte that of release 1.2; the
                                    hand-off's pin check holds it to the pin
                                    list of release 1.1
Ports of the netlists               the same names, directions and widths
Register map                        the same
Scan chains                         the same lengths and polarities as in
                                    release 1.2 (section 14.2); the flops of
                                    each chain are stitched again
Functional and shift views          every port's arcs moved, by up to
                                    132.8 ps at SS (section 15.2)
Self-contained SDC files            same budgets, new budget reference
                                    registers (section 15.2)
Clock tree                          ``clk_core`` insertion 246.8 ps and skew
                                    41.8 ps at SS, against 218.0 ps and
                                    24.8 ps
Power at the workload               33.99 mW, against 64.28 mW
Static drop inside the block        0.64% on VDD and 0.63% on VSS, against
                                    1.23% and 1.00%
==================================  ==========================================

The block's power at the workload, for the top's budget, is 33.99 mW at TT
(sign-off's power check, the whole workload run): 17.14 mW in the register
files, of which 10.00 mW is the fixed adder of the specification, 4.00 mW
in the clock tree and its gates, 5.90 mW in the other registers and
6.96 mW in logic, leakage (0.68 mW) included in each. Four instances draw 135.98 mW at the same
workload. The figures rest on the register files' typical views and leave
out glitch power. The top grid may take 1.36% of drop on VDD and 1.37% on
VSS, against 0.77% and 1.00% in release 1.2. ``runs/power.rst`` gives the
power by unit and by change.

15.2 Timing views
-----------------

``make views-diff VIEWS_BEFORE=...`` compared the views of release 1.3 with
those of release 1.2. In the functional view 676 arcs at SS and 651 at FF
moved by more than 1.0 ps, and in the shift view 407 and 396. The largest
moves are given in the following table in ps.

==============================  ========  ===========  ===========  ===========
Arc                             Corner    Release      Release      Change
                                          1.2          1.3
==============================  ========  ===========  ===========  ===========
``pclk`` minimum period         SS        1,490.4      1,156.3      -334.1
``apb_pwdata[30]`` setup        SS        233.9        101.1        -132.8
``m_axis_tdata[63]`` clock to   SS        741.3        656.4        -84.9
output
``apb_paddr[6]`` setup          SS        861.5        928.0        +66.5
``rst_core_n`` setup            SS        -56.3        6.0          +62.3
``apb_pwdata[16]`` hold         SS        8.8          70.0         +61.2
``m_axis_tdata[61]`` clock to   SS        659.9        721.0        +61.1
output
``s_axis_tdata[151]`` setup     SS        94.4         34.8         -59.6
``apb_pwdata[16]`` hold         FF        16.0         54.0         +38.0
``s_axis_tdata[239]`` hold      FF        75.4         104.8        +29.5
``scan_in[7]`` hold             FF        52.2         88.9         +36.7
==============================  ========  ===========  ===========  ===========

The APB logic was placed again, and its write-data setup arcs fell while
its address setup arcs grew by up to 66.5 ps. The longest APB input setup
arc, 987.9 ps at SS (``apb_paddr[11]``), still leaves about 1 ns of the
4,000 ps ``pclk`` period beside the input budget of 2,000 ps. The hold arcs
of the APB write data and of some sample inputs grew by up to 61.2 ps at SS
and 38.0 ps at FF. The top must time its sample and APB wires with the new
views.

The self-contained SDC files keep every budget. Their reference registers
are now ``u_beam.m_axis_tdata[23]`` for ``clk_core`` and
``u_apb_regs.apb_prdata[23]`` for ``pclk``.

The view check of section 12 passed on the views of release 1.3, with
largest differences of 0.52 ps (SS) and 0.39 ps (FF) in the functional
mode and 0.59 ps and 0.42 ps in shift.

15.3 Read-in
------------

``make readin`` runs the read-in of section 11 on the views of release 1.3
(run readin-10). Every check passed in both modes, at SS and FF: the four
instances' port slacks agree with the block's own slack less its
reconvergence credit within 1.4 ps in the functional mode (406 ports) and
1.1 ps in shift (16 scan ports), and the routed test top has no wiring
fault and no rule marker.

16. The 1.25 GHz grade
======================

Release 1.4 closes the layout at 800 ps and signs it off at both grades of
section 4.1. One GDS, one abstract and one routed netlist serve both, with
the 429 pins of release 1.1 (specification, section 12.4). ``make handoff``
writes the views of the 1.1 GHz grade into ``build/handoff`` and ``make
handoff-1g25`` those of the 1.25 GHz grade into ``build/handoff_1g25``.
``make handoff-grades`` writes both. The figures of this section are from
runs handoff-1.4-b and handoff-1g25-1.4-b (``make handoff-grades`` on the
layout of run grade-g7, commit ``3b7a01a``) and from the read-in runs of
section 16.4. Runs handoff-1.4 and handoff-1g25-1.4 wrote the views of the
layout before it (run grade-g4), without the buffers at the clock pins of
section 16.2.

16.1 What the top sees
----------------------

The top sees nothing new at the pins. The two folders differ only where
the ``clk_core`` period is written, as the following table shows.

==================================  ==========================================
Files                               1.25 GHz views against 1.1 GHz views
==================================  ==========================================
``libourne_bf.lef``,                byte for byte the same, and the pin check
``libourne_bf.gds``, netlists,      holds the abstract to the pin list of
parasitics, clock reports, slice    release 1.1 in both
files
``libourne_bf_func.sdc``,           byte for byte the same, with the
``libourne_bf_shift.sdc``           ``clk_core`` period taken from
                                    ``CORE_PERIOD_PS`` (section 4.1)
Functional views at SS and FF,      byte for byte the same
shift views at SS, TT and FF
Functional view at TT               the same but for the ``clk_core``
                                    minimum period, 561.59216 ps against
                                    561.59229 ps
``libourne_bf.sdc``,                ``clk_core`` at 800 ps, and every bound
``libourne_bf_shift_timer.sdc``     of one ``clk_core`` period at 800 ps
==================================  ==========================================

The timing models do not depend on the clock period, so the top's own
constraints set the grade. The views of each grade are given in the
following table.

==========  ============  ======================  ==================
Grade       ``clk_core``  Views                   ``CORE_PERIOD_PS``
==========  ============  ======================  ==================
1.1 GHz     909 ps        ``build/handoff``       909, or unset
1.25 GHz    800 ps        ``build/handoff_1g25``  800
==========  ============  ======================  ==================

Note that ``libourne_bf_func.sdc`` is the same file in both folders, and
reads 909 ps unless the top sets ``CORE_PERIOD_PS``. At 1.25 GHz the
bounds of one ``clk_core`` period of sections 4.2 and 10 are 800 ps.

Sign-off's power check gives the block's power at the workload for each
grade, 37.89 mW at 1.1 GHz and 41.45 mW at 1.25 GHz (runs record-1.4 and
record-1.4-1g25), against the limits of 40.0 mW and 45.0 mW of the
specification, section 12.4.

16.2 Clock
----------

In the 1.25 GHz grade ``clk_core`` runs at up to 1.25 GHz. The views time
the block at 909 ps and at 800 ps. From release 1.4.1 the sign-off of the
grade times and simulates it at 795 ps, 5 ps under the grade's period, so
that the two clocks drift in phase in its testbench runs (timing
constraints document, section 1); the figures at 800 ps below are those of
release 1.4, on the same layout.
The clock tree is the same at both grades. Its insertion delay and skew
from the hand-off clock reports (runs handoff-1.4-b and handoff-1g25-1.4-b),
and the worst functional setup slack of sign-off at each corner (runs
record-1.4 and record-1.4-1g25), are given in the following table in ps.

======  =========  ======  ==============  ==============
Corner  Insertion  Skew    Setup slack,    Setup slack,
                           1.1 GHz         1.25 GHz
======  =========  ======  ==============  ==============
SS      251.6      31.5    +152.8          +43.8
TT      187.8      24.3    +285.6          +176.6
FF      152.5      21.3    +326.7          +217.7
======  =========  ======  ==============  ==============

A BUFx12 beside each clock pin drives the net to the root buffer of its
tree, so that the port net, which a view carries as one lumped load, stays
short. Without it the views read ``clk_core`` up to 3.9 ps later than the
block (runs readin-11 to readin-1g25-2 below).

16.3 View check
---------------

The view check of section 12 passed on the views of both grades with the
same figures, largest differences of 0.51 ps (SS) and 0.27 ps (FF) in the
functional mode and 0.43 ps and 0.24 ps in shift (runs handoff-1.4-b and
handoff-1g25-1.4-b). The abstract check, the
pin check, the SDC check and the clock reports passed at both grades.

16.4 Read-in
------------

``make readin-1g25`` runs the read-in of section 11 on
``build/handoff_1g25`` with ``clk_core`` at 800 ps in the functional
session. Shift runs both clocks at 10 ns at either grade. The read-in
creates the functional ``clk_core`` of the test top at ``CORE_PERIOD_PS``
(909 ps for ``make readin``), and its ``constraints`` rule fails in both
modes when the functional views were written at another period. It did so
on ``build/handoff`` read at 800 ps (run readin-grade-1).

The runs at both grades are given in the following table. Runs readin-11
and readin-1g25-1 took the insertion at the register with the latest late
arrival, whose midpoint lies 0.9 ps before that of the clock report at SS.
The read-in now takes the largest midpoint, as the clock report does, and
its ``clock_record`` rule was seen failing on a copy of the views whose SS
report was raised by 0.2 ps (run readin-record-1). Run readin-1g25-1 read
the abstract of ``build/handoff``, which is byte for byte that of
``build/handoff_1g25``.

==============  ====================  ========  ==================================
Run             Views                 Period    Failed rules, both modes
==============  ====================  ========  ==================================
readin-11       handoff-1.4           909 ps    ``clock_model``,
                                                ``clock_record``, ``budgets``
readin-1g25-1   handoff-1g25-1.4      800 ps    ``clock_model``,
                                                ``clock_record``, ``budgets``
readin-12       handoff-1.4           909 ps    ``clock_model``, ``budgets``
readin-1g25-2   handoff-1g25-1.4      800 ps    ``clock_model``, ``budgets``
readin-13       handoff-1.4-b         909 ps    none
readin-1g25-3   handoff-1g25-1.4-b    800 ps    none
==============  ====================  ========  ==================================

On the layout of run grade-g4 the two timing rules failed with the same
figures at both grades. Its root buffer stood 77 um from the ``clk_core``
pin, and the Liberty clock tree paths, which drive the 13.7 fF of that net
as one load, gave register arrivals 2.8 ps to 3.9 ps later than the block's
own timing, against a limit of 3.0 ps, and 2,568 functional port slacks
more than 1.5 ps off. With the pin buffers of section 16.2 (layout of run
grade-g7) every rule passed at both grades, the clock paths within 0.2 ps
and the port slacks within 0.7 ps, and the four instances were placed,
supplied and routed with every signal pin reached on its own layer, no top
metal over a block away from its pins and no rule marker.

17. Release 1.5
===============

Release 1.5 is the block of release 1.4.1 with 47 clusters of spare cells
placed before global placement, and with a list of nets kept by name in
synthesis, so that a later change of function can be made in the metal
layers alone (layout document, section 13, and specification, section 13).
The function, the register map and the ports are those of release 1.4.1.
The spare cells have their inputs tied low and their outputs open, so they
have no timing arc and draw leakage only.

17.1 What changes for the top
-----------------------------

What the top sees of release 1.5 against release 1.4.1 is given in the
following table. The figures are from the hand-off and read-in of the
layout of run layout-spares-3 (runs handoff-1.5, readin-14 and
readin-1g25-4), which the clean sign-off run of release 1.5 rebuilt byte
for byte.

==================================  ==========================================
Item                                Release 1.5 against release 1.4.1
==================================  ==========================================
Abstract (``libourne_bf.lef``)      byte for byte that of release 1.4.1; the
                                    pin check holds it to the pin list of
                                    release 1.1
Ports of the netlists               the same names, directions and widths
Register map and interrupt          the same
Scan chains                         the same eight chains, 12,262 flops,
                                    stitched again; the 94 spare flops are on
                                    no chain
Functional and shift views          every port's arcs moved, by up to
                                    223.2 ps at SS (``apb_pwrite`` setup);
                                    672 functional arcs at SS and 658 at FF
                                    moved by more than 1.0 ps
Clock tree                          ``clk_core`` insertion 255.4 ps and skew
                                    31.4 ps at SS, against 251.6 ps and
                                    31.5 ps
Power at the workload               37.54 mW at 1.1 GHz, against 37.89 mW
==================================  ==========================================

The view check, the abstract check, the pin check, the SDC check and the
clock reports passed at both grades, and the read-in of four instances
passed every rule in both modes at 909 ps and at 800 ps.

18. Release 2.0
===============

Release 2.0 changes the arithmetic of the weights and of three narrowings
(specification, sections 5 to 7). Each beam's weights carry an exponent in
place of saturation, so a beam steered at a strong user keeps unit gain
toward it, and the reciprocal's normalisation, the forgetting term and the
reseed load round half to even. The block was synthesized and laid out
again on the same floorplan, die and pins.

18.1 What changes for the top
-----------------------------

What the top sees of release 2.0 against release 1.5 is given in the
following table. The figures are from the hand-off and read-in of the
layout of run layout-2.0 (runs handoff-2.0, readin-15 and readin-1g25-5),
which the clean sign-off run of release 2.0 rebuilt byte for byte, and the
views of release 1.5 were written again from its layout for the comparison
(run handoff-1.5-b).

==================================  ==========================================
Item                                Release 2.0 against release 1.5
==================================  ==========================================
Abstract (``libourne_bf.lef``)      byte for byte that of release 1.5; the
                                    pin check holds it to the pin list of
                                    release 1.1
Ports of the netlists               the same names, directions and widths
Register map and interrupt          the same
Beam values                         different wherever a weight of release
                                    1.5 saturated or one of the three
                                    narrowings rounds up
Scan chains                         the same eight chains, 12,429 flops,
                                    stitched again; the 94 spare flops are on
                                    no chain
Functional and shift views          every port's arcs moved, by up to
                                    164.1 ps at SS (``apb_pwdata[3]``
                                    setup); 680 functional arcs at SS and 644
                                    at FF moved by more than 1.0 ps
Clock tree                          ``clk_core`` insertion 255.2 ps and skew
                                    29.9 ps at SS, against 255.4 ps and
                                    31.4 ps
Power at the workload               37.73 mW at 1.1 GHz, against 37.54 mW
==================================  ==========================================

The clock taps and the ``scan_en`` figures of sections 4.1 and 9.3 are
those of this layout. The view check, the abstract check, the pin check,
the SDC check and the clock reports passed at both grades, and the read-in
of four instances passed every rule in both modes at 909 ps and at 800 ps.
