..  ==========================================================================
..  constraints.rst    Timing constraints of libourne_bf
..  ==========================================================================

==============================
Libourne-BF timing constraints
==============================

1. Design
=========

The block is timed in two modes. Functional mode (``constraints/func.sdc``)
runs ``clk_core`` at 909 ps and ``pclk`` at 4000 ps with ``scan_en`` held at
0. Shift mode (``constraints/shift.sdc``) runs both clocks at 10 ns with
``scan_en`` held at 1. Synthesis reads the functional file. Layout and
sign-off read both.

Times are in ps and loads in fF, the units of the ASAP7 libraries. Both
files are sourced again after clock tree synthesis with ``clock_tree_built``
set to 1. The clocks are then propagated, and every port delay is taken
against the mean clock arrival at the registers of its clock
(``at_mean_arrival`` of the sign-off procedures).

2. Clocks
=========

The clocks are defined as the following table gives. The two clocks are
asynchronous in both modes.

============  ============  ==========  ===========  ===============  ==============
Clock         Port          Func (ps)   Shift (ps)   Setup unc. (ps)  Hold unc. (ps)
============  ============  ==========  ===========  ===============  ==============
``clk_core``  ``clk_core``  909         10000        25               8
``pclk``      ``pclk``      4000        10000        120              8
============  ============  ==========  ===========  ===============  ==============

3. Drive, load and derates
==========================

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``,
and every output carries 5 fF. Cell and net delays are derated by 5%, early
(0.95) and late (1.05). The two register-file macros have a typical view
only, so their cell delays are derated by 10% instead (0.90 and 1.10).

4. Port budgets
===============

The budgets of the functional ports are given in the following table. The
delay outside the block counts from the mean clock arrival, so the time
left inside is the period less the outside delay and the setup uncertainty.
Dividing by the late derate gives the raw library delay that a path may
use, clock-to-output and setup of its registers included.

==================================  ========  ===========  ===========  ===========  =============
Ports                               Clock     Input (ps)   Output (ps)  Inside (ps)  Raw (ps)
==================================  ========  ===========  ===========  ===========  =============
``s_axis_*``                        clk_core  0 to 360     \-           524          499
``m_axis_*``                        clk_core  \-           0 to 450     434          413
``apb_p*`` inputs                   pclk      0 to 2000    \-           1880         1790
``apb_prdata``, ``apb_pready``,     pclk      \-           0 to 2000    1880         1790
``apb_pslverr``, ``irq``
==================================  ========  ===========  ===========  ===========  =============

A register-to-register path on ``clk_core`` has 909 - 25 = 884 ps, or
842 ps raw. A register-file read leaves the macro 218 ps after the
clock in the typical view, 240 ps with the derate, which leaves 644 ps to
the capture register that every macro output feeds. The minimum delays of 0
keep the hold check at every clocked port.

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
``set_false_path -hold`` on the same paths.

====================================  ==========  ==============================================
Paths                                 Bound (ps)  Reason
====================================  ==========  ==============================================
``scan_en``                           case 0      shift is off, so every scan flop and clock gate
                                                  takes its functional input
from ``rst_core_n``                   909         asynchronous at the pin, read only by the first
                                                  stage of the ``clk_core`` reset synchronizer
from ``presetn``                      4000        the same for the ``pclk`` synchronizer
from ``scan_in[6:0]``                 909         the chains load SI only while shifting, so the
                                                  port carries no data and has no budget
from ``scan_in[7]``                   4000        the same for the ``pclk`` chain
``pclk`` to ``clk_core``              909         four-phase handshakes, see below
``clk_core`` to ``pclk``              4000        four-phase handshakes, see below
====================================  ==========  ==============================================

Every transfer between the clocks is a four-phase handshake whose request
and acknowledge pass two-flop synchronizers, and whose payload the source
holds from request to acknowledge. The destination reads the payload at
least one of its own periods after the synchronized request arrives. Each
crossing path, request and payload alike, is therefore bounded to one
period of the destination clock, and the hold check does not apply between
the unrelated clocks. No clock groups and no full false paths are used, so
every crossing keeps a bound.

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

====================================  ==========  ==============================================
Paths                                 Bound (ps)  Reason
====================================  ==========  ==============================================
``scan_en``                           case 1      every scan flop loads SI and every clock gate
                                                  is held open
from ``s_axis_*``, to ``m_axis_*``    909         while shifting no register captures the
                                                  functional inputs and the functional outputs
                                                  carry no data, so these ports have no budget
from ``apb_p*``, to ``apb_prdata``,   4000        the same on the ``pclk`` period
``apb_pready``, ``apb_pslverr``,
``irq``
from ``rst_core_n``, ``presetn``      909, 4000   as in functional mode
``pclk`` to ``clk_core``,             909, 4000   as in functional mode, since no chain mixes the
``clk_core`` to ``pclk``                          clocks
====================================  ==========  ==============================================

The functional outputs also get an output delay of 0 in shift mode, only
so that the timer ends their paths at the pins. All shift-mode bounds equal
the functional ones, which functional timing already meets, so both modes
hold the same nets.
