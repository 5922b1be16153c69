..  ==========================================================================
..  constraints.rst    Timing constraints of libourne_bf
..  ==========================================================================

==============================
Libourne-BF timing constraints
==============================

1. Design
=========

The block is timed in two modes. Functional mode (``constraints/func.sdc``)
runs ``clk_core`` at the period of its speed grade and ``pclk`` at 4000 ps
with ``scan_en`` held at 0. Shift mode (``constraints/shift.sdc``) runs both
clocks at 10 ns with ``scan_en`` held at 1. Synthesis reads the functional
file. Layout and sign-off read both. Setup is met at SS (0.63 V, 100 C) and
hold at SS and FF.

The block has two speed grades, 1.1 GHz (909 ps) and 1.25 GHz (800 ps), and
one layout serves both. Both files take the functional ``clk_core`` period
from ``CORE_PERIOD_PS`` in ps, read first as a Tcl variable and then from
the environment, and use 909 when neither is set. The period sets the clock
and the exceptions that are bounded to one ``clk_core`` period. The port
delays, uncertainties and derates do not depend on it. A sign-off mode sets
the period in the ``vars`` of its ``[[mode]]`` entry, for example
``vars = { CORE_PERIOD_PS = "800" }``, which sign-off passes to the SDC as a
Tcl and an environment variable. The layout is built with
``CORE_PERIOD_PS`` at 800 at every stage from synthesis on, so that it
carries the margin of the faster grade, and sign-off times the same layout
at both periods.

The configuration of the 1.25 GHz grade (``signoff/libourne_bf_1g25.toml``
with ``design_1g25.json``) sets ``CORE_PERIOD_PS`` to 795, 5 ps under the
grade's period, and its testbench runs use the same period. At 800 ps a
``pclk`` period of 4,000 ps is exactly five ``clk_core`` periods, so in
simulation the two clocks, which are asynchronous in use, keep one phase,
and the testbench's handshake sweep, which wants its requests to meet five
of eight ``clk_core`` phases, cannot pass (testbench document, section
9.5). At 795 ps the phase moves 25 ps each ``pclk`` cycle. Every figure that
follows the period is then 5 ps tighter than at 800 ps: the clock, the
bounds of one ``clk_core`` period and the budget of a register-to-register
path. The port budgets do not depend on the period. The layout timed at
800 ps itself is release 1.4's (setup slack +43.8 ps, run release-1.4), and
the hand-off views of the grade and their read-in stay at 800 ps.

Times are in ps and loads in fF, the units of the ASAP7 libraries. Both
files are sourced again after clock tree synthesis with ``clock_tree_built``
set to 1. The clocks are then propagated, and every port delay is taken
against the mean clock arrival at the registers of its clock
(``at_mean_arrival`` of the sign-off procedures).

2. Clocks, drive and derates
============================

The clocks are defined as the following table gives. The two clocks are
asynchronous in both modes.

============  ============  ===========  ===========  ===========  ===============  ==============
Clock         Port          1.1 GHz      1.25 GHz     Shift (ps)   Setup unc. (ps)  Hold unc. (ps)
                            (ps)         (ps)
============  ============  ===========  ===========  ===========  ===============  ==============
``clk_core``  ``clk_core``  909          800          10000        25               8
``pclk``      ``pclk``      4000         4000         10000        120              8
============  ============  ===========  ===========  ===========  ===============  ==============

The ``clk_core`` tree must reach every sink, the register-file clock pins
and the gated registers included, within 350 ps of insertion delay and
80 ps of skew at every corner. The layout aims at about 30 ps of skew at SS,
and no more at FF, because the budget of section 3 takes 30 ps.

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``,
and every output carries 5 fF. Cell and net delays are derated by 5%, early
(0.95) and late (1.05). The two register-file macros have a typical view
only, so their cell delays are derated by 10% instead (0.90 and 1.10).

3. Register-to-register budget
==============================

The logic that a ``clk_core`` register-to-register path may hold is derived
in the following table, at each grade. The period less the setup
uncertainty is divided by the late derate to give raw library delay, and
the launching flop, the capturing flop, the on-chip variation of the clock
path that the two do not share, and the skew are taken from it. The flop
figures are those of the ASAP7 scan flops at a realistic clock slew and
load, LVT at the low end and RVT at the high end. The layout is built to the
skew target of the faster grade, so both columns take 30 ps.

=================================  ===========  ===========
Term (ps)                          1.1 GHz      1.25 GHz
=================================  ===========  ===========
Period                             909          800
Setup uncertainty                  25           25
Left, derated                      884          775
Left, raw (divided by 1.05)        842          738
Clock to output, launching flop    78 to 103    78 to 103
Setup, capturing flop              25 to 37     25 to 37
OCV of the unshared clock path     10 to 25     10 to 25
Skew                               30           30
Raw logic left                     647 to 699   543 to 595
=================================  ===========  ===========

At 800 ps a path between LVT flops keeps 580 to 595 ps of raw logic, one
between RVT flops 543 to 558 ps, and one between an LVT and an RVT flop 555
to 583 ps. The working budget is therefore about 560 to 590 ps, some 14 to
16 logic cells at SS. A path deeper than that needs a cut in the RTL, and a
shorter one is left to synthesis, Vt and placement. At 909 ps the same
terms leave 647 to 699 ps.

A register-file read leaves the macro 218 ps after its clock in the typical
view, 240 ps with the derate. That leaves 644 ps at 909 ps and 535 ps at
800 ps to the capture register that every macro output feeds, or 607 to
619 ps and 498 to 510 ps once that register's setup is taken off. The
capture registers are therefore placed beside the macro's output pins.

4. Port budgets
===============

The budgets of the functional ports are given in the following table. The
delay outside the block counts from the mean clock arrival, and it belongs
to the DFE, the channel and the compressor, so it is the same in ps at both
grades. The time left inside is the period less the outside delay and the
setup uncertainty, and dividing it by the late derate gives the raw library
delay that a path may use, clock-to-output and setup of its registers
included.

==========================  ========  ===========  ===========  ===========  ===========  ===========  ===========
Ports                       Clock     Input (ps)   Output (ps)  Inside,      Raw,         Inside,      Raw,
                                                                1.1 GHz      1.1 GHz      1.25 GHz     1.25 GHz
==========================  ========  ===========  ===========  ===========  ===========  ===========  ===========
``s_axis_*``                clk_core  0 to 360     \-           524          499          415          395
``m_axis_*``                clk_core  \-           0 to 450     434          413          325          310
APB inputs                  pclk      0 to 2000    \-           1880         1790         1880         1790
APB outputs and ``irq``     pclk      \-           0 to 2000    1880         1790         1880         1790
==========================  ========  ===========  ===========  ===========  ===========  ===========  ===========

The APB inputs are ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr`` and ``apb_pwdata``, and the APB outputs are ``apb_prdata``,
``apb_pready`` and ``apb_pslverr``.

At 800 ps a beam output keeps 310 ps raw, of which its register's
clock-to-output takes 78 to 103 ps. The beam output registers therefore
drive their pins with no logic after them, and they are placed at the east
edge beside the beam pins. A sample input keeps 395 ps raw, or 358 to
370 ps after the setup of its ingress register, for the wire from the west
edge. The minimum delays of 0 keep the hold check at every clocked port.

Every register on a port path must reach its clock within a window around
the mean arrival of its clock, which the clocks check of sign-off sets at
5% of the period for ASAP7, so the window shrinks with the period. It is
45 ps at 909 ps, 40 ps at 800 ps and 200 ps on ``pclk``. The layout is built at 800 ps, so it must hold the
``clk_core`` port registers within 40 ps.

In shift mode the scan ports have 2000 ps outside in both directions, which
leaves 10000 - 2000 - 25 = 7975 ps inside on ``clk_core`` and 7880 ps on
``pclk``. Chains 0 to 6 hold ``clk_core`` flops and take ``clk_core``.
Chain 7 holds the ``pclk`` flops and takes ``pclk``. Layout must stitch
the chains in that order.

5. Exceptions
=============

5.1 Functional mode
-------------------

The exceptions of functional mode are listed in the following table. Each
bound is a ``set_max_delay -ignore_clock_latency`` paired with a
``set_false_path -hold`` on the same paths. A bound of ``CORE_PERIOD_PS`` is
909 ps at 1.1 GHz and 800 ps at 1.25 GHz.

====================================  ==================  ==============================================
Paths                                 Bound (ps)          Reason
====================================  ==================  ==============================================
``scan_en``                           case 0              shift is off, so every scan flop and clock gate
                                                          takes its functional input
from ``rst_core_n``                   ``CORE_PERIOD_PS``  asynchronous at the pin, read only by the first
                                                          stage of the ``clk_core`` reset synchronizer
from ``presetn``                      4000                the same for the ``pclk`` synchronizer
from ``scan_in[6:0]``                 ``CORE_PERIOD_PS``  the chains load SI only while shifting, so the
                                                          port carries no data and has no budget
from ``scan_in[7]``                   4000                the same for the ``pclk`` chain
``pclk`` to ``clk_core``              ``CORE_PERIOD_PS``  four-phase handshakes, see below
``clk_core`` to ``pclk``              4000                four-phase handshakes, see below
====================================  ==================  ==============================================

Every transfer between the clocks is a four-phase handshake whose request
and acknowledge pass two-flop synchronizers, and whose payload the source
holds from request to acknowledge. The destination reads the payload at
least one of its own periods after the synchronized request arrives. Each
crossing path, request and payload alike, is therefore bounded to one
period of the destination clock, 800 ps into ``clk_core`` at 1.25 GHz, and
the hold check does not apply between the unrelated clocks. No clock groups
and no full false paths are used, so every crossing keeps a bound.

No exception applies to the clock gates. The timer infers a clock-gating
setup and hold check at the enable pin of each gate from the library cell,
so every gate's enable is timed against the clock edge at the gate in both
modes, like a register's data pin. In shift mode the test enable holds
every gate open, and the enable checks stay in force.

``scan_out`` must be gated by ``scan_en`` when the chains are stitched, as
the interface requires it to read 0 in functional mode. It is then constant
in this mode and needs no constraint. Until the chains are stitched,
``scan_in`` drives nothing and its two bounds match no path.

5.2 Shift mode
--------------

The exceptions of shift mode are listed in the following table, with the
same pairing of bound and hold cut.

================================  ========================  ==============================================
Paths                             Bound (ps)                Reason
================================  ========================  ==============================================
``scan_en``                       case 1                    every scan flop loads SI and every clock gate
                                                            is held open
``s_axis_*`` and ``m_axis_*``     ``CORE_PERIOD_PS``        while shifting no register captures the
                                                            functional inputs and the functional outputs
                                                            carry no data, so these ports have no budget
APB ports and ``irq``             4000                      the same on the ``pclk`` period
``rst_core_n``, ``presetn``       ``CORE_PERIOD_PS``, 4000  as in functional mode
between the clocks                ``CORE_PERIOD_PS``, 4000  as in functional mode, since no chain mixes the
                                                            clocks
================================  ========================  ==============================================

The functional outputs also get an output delay of 0 in shift mode, only
so that the timer ends their paths at the pins. All shift-mode bounds equal
the functional ones, which functional timing already meets, so both modes
hold the same nets.
