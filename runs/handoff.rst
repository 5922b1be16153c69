..  ==========================================================================
..  handoff.rst    Hand-off views of the final layout
..  ==========================================================================

=====================================
Run record: hand-off views
=====================================

Run handoff-1 wrote the hand-off views of the final database that run
signoff-4 left in ``build/flow`` (``final.odb``, sha256 beginning ``739aeddc``), at
commit ``36af6a9``, with the following command.

.. code-block:: text

   make handoff HANDOFF_DIR=build/handoff-dev PNR_THREADS=4 \
     -o build/flow/final.odb -o build/flow/final.def -o build/flow/libourne_bf.gds

The ``-o`` options are there because the work tree held uncommitted changes
to ``flow/settings.tcl``, ``flow/slice.tcl`` and ``flow/1_floorplan.tcl``
from other work, so every stage stamp differed and a plain ``make handoff``
would have rerun the layout from the floorplan. With the options ``make -n``
listed no layout stage and no GDS merge, and the run took 66 s.

The earlier views lacked four things. The abstract held the detailed
shapes of M1 to M9, which leave free tracks over the block, and no
obstruction on a cut layer. It is now written with cover obstructions, and
a cover is added on each cut layer that the wiring uses (V1 to V8). Each
corner extracted the layout anew, and the typical and fast SPEF files
differed from the slow one in 362 and 389 lines of values, so the layout is
now extracted once and every corner reads the same file. The functional SDC sourced the sign-off helper
under ``/opt``, so the hand-off copy replaces each call with the reference
register that the helper chooses with the three corners loaded. Finally,
the netlist without fillers and taps, the clock reports, the slice files
and a manifest were added. The views before and after are compared in the
following table.

===========================  ==========================  ==============================
View                         Before                      handoff-1
===========================  ==========================  ==============================
Abstract obstructions        detailed shapes, M1 to M9   cover on M1 to M9 and V1 to V8
SPEF per corner              three extractions, unequal  one extraction, three equal
                                                         files
Functional SDC               written by the timer only   also the expanded source file
                                                         (``libourne_bf_func.sdc``)
Netlists                     with fillers and taps       with them (410,852 instances)
                                                         and without (71,718)
GDS, slice files, clock      none                        copied, 6 reports, manifest
reports, manifest
===========================  ==========================  ==============================

The head of the manifest reads as follows.

.. code-block:: text

   libourne_bf hand-off views

   source commit    36af6a963776edcec253e8dffe466db6e77ab419
   work tree        dirty, 14 paths differ from that commit, inputs of the hand-off among them: flow/settings.tcl flow/slice.tcl
   final database   build/flow/final.odb
                    sha256 739aeddc9785205d6f75a170640476902d99421521346135f2091b20feaba856
   ...
   b7bbf3fb593b25d23c5cde5e5f40620cb435a7afda767fd7a1d9bcaa378e3644        71897  libourne_bf.lef              abstract: ...
   6c0533bf5e8ea586a6052f1464479f277518251c87db5b7ea410adcc37254560         6144  libourne_bf_func.sdc         functional constraints, self-contained
   f148c9c240f8ec7711d15f19254b5b8cef949df167c2531bf1ffd3003739b923      1080908  libourne_bf_slow.lib         timing model at SS, functional mode
   ...
   - Checks of this hand-off:
       ABSTRACT CHECK PASSED: 8 checks on build/handoff-dev/libourne_bf.lef
       SDC CHECK PASSED: no source line and no /opt path in the two SDC files
       CLOCK REPORTS PASSED: func shift at slow typical fast
       SLICE CHECK PASSED: 1443 registers, 0 moved over 1.0 um, 0 missing

The clock report of the func mode at SS reads as follows. The shift mode
gives the same figures, and TT and FF give 163.5 and 129.5 ps of insertion
delay with 14.2 and 14.1 ps of skew, as ``make check-clocks`` does on the
same layout.

.. code-block:: text

                            ps    limit  pin
   insertion delay       224.4    350.0  u_sched.u_weight_ctrl.u_re[228]$_DFFE_PP_/CLK
   earliest              205.0           u_ingress.smp_x[42]$_DFFE_PP_/CLK
   skew                   19.4     80.0
   register file max     214.6           u_inv_mem1.u_macro/wclk
   register file min     209.3           u_cov_mem1.u_macro/rclk

   clock pins         10060, 10 of them on register files, 0 unclocked
   verdict            PASS

No port reaches a register file through logic, and no worst
register-to-register path starts or ends at one at any corner, so of the
model figures only the clock-tree delays of ``clk_core`` rest on the typical
register-file view. The worst setup slack from a register file is +545.4 ps
at SS, and +341.4 ps into one.

The views were read back in OpenROAD: the abstract with the technology LEF
(429 pins, obstructions on 21 layers), the three timing models, the full
netlist (410,852 instances) and the logical netlist with the SS SPEF and
``libourne_bf_func.sdc``, which loaded with no warning beyond those of the
kit's libraries and gave a worst
setup slack of +27.4 ps and a worst hold slack of +30.8 ps at SS. The GDS
and the slice report are byte for byte those of ``build/flow``.

Each check written for the hand-off was run once on a bad input and
failed, as listed in the following table.

=========================================  ===================================================
Bad input                                  Result
=========================================  ===================================================
Abstract as written, before the cut-layer  ``FAIL obstructions ... none on V1 ... V8``
covers
Abstract with ``apb_paddr[0]`` moved       ``FAIL pin shapes``, ``FAIL pin edges``,
0.096 um inward and VDD on M8              ``FAIL supply VDD``
Abstract with an ``ANTENNAMODEL`` line     ``FAIL parse ... unparsed line``
``constraints/func.sdc`` in the SDC grep   ``FAILED: ... sources or names an installed file``
SDC with a ``mean_clock_arrival`` call     ``helper left in the copy``, exit 1
Clock report with a 5 ps skew limit        ``verdict FAIL``, exit 1
Manifest with an unlisted file             ``MANIFEST FAILED: ... unknown ['notes.txt']``
=========================================  ===================================================

A plain ``make handoff`` was not run in handoff-1, and the real
``build/handoff`` was not written. The slice files of this run are the
work-tree copies of ``flow/settings.tcl`` and ``flow/slice.tcl``, with the
uncommitted changes that the manifest names, not the versions that placed
this layout. The shift-mode SDC still sources the helper and is not part of
the hand-off.

2. Supply layer of the abstract
===============================

The read-in of the handoff-1 views (run readin-2 of ``runs/readin.rst``)
found a short at each of the 264 top straps laid over the M9 supply pins of
four instances, because the cover on M9 spanned the whole outline and so
the pins. M9 holds nothing but the supply pins, so the abstract is now
written with no obstruction on M9 (commit ``1392794``), and the abstract
check requires that. The check was run once on the abstract of run
signoff-5, written before the change, and failed:

.. code-block:: text

   PASS  obstructions       16 layers in use (M1 to V8), every one obstructed
   FAIL  supply layer       1 obstruction shapes on M9 over the supply pins
   ABSTRACT CHECK FAILED: 1 checks on .../clean5/build/handoff/libourne_bf.lef

``make handoff`` on the layout of the reworked grid, with the change, gave
``ABSTRACT CHECK PASSED: 9 checks``, and the read-in of those views passed
every check. The views of the release are recorded in the run table.

3. Shift views and the view check
=================================

Run handoff-4 wrote the hand-off of the release layout again, with the
shift mode added, into ``build/handoff-h``. The database is the one of run
release-1 (``final.odb``, sha256 beginning ``a82e9a7d``). The sources are the
working tree of the integrator's next commit after ``167703a``. The command
was as follows.

.. code-block:: text

   make handoff HANDOFF_DIR=build/handoff-h READIN_VIEWS=build/handoff-h \
     READIN_BUILD=build/readin-h PNR_THREADS=6 \
     -o build/flow/final.odb -o build/flow/final.def -o build/flow/libourne_bf.gds

Without the ``-o`` options ``make -n`` lists synthesis and every layout
stage, because it cannot tell that their stamps stay unchanged. With them it
listed no layout stage and no GDS merge. The run took 2 min 25 s. The
release hand-off in ``build/handoff`` was left as it was.

Up to release-1 the shift constraints sourced the clock-arrival procedures
of the sign-off installation and were not handed off, and the views held
the functional mode alone. The shift constraints are now expanded in the same
way as the functional ones (``libourne_bf_shift.sdc``), and a Liberty view
of the shift mode is written at each corner, each in a session of its own,
from ``constraints/shift.sdc`` less its ``set_driving_cell`` line. The clock
reports of the shift mode now read the expanded copy. The SDC check covers
the four SDC files, and the manifest lists the new files.

A timing model can count a driving cell at the clock port into every arc.
The release sessions read ``constraints/func.sdc`` less its
``set_driving_cell`` line, and the constraints that the slow session wrote
(``libourne_bf.sdc`` of release-1) hold no ``set_driving_cell``,
``set_drive`` or ``set_input_transition``. Each view session now writes the
constraints it holds and stops if any of the three is there. The new
``make view-check`` compares the views with the hand-off netlist and
parasitics timed flat, and ``make handoff`` runs it before the manifest.
Its method and tolerance are given in the integration notes, section 12.
The lines of the hand-off log read as follows.

.. code-block:: text

   SDC CHECK PASSED: no source line and no /opt path in the 4 SDC files
   VIEW CHECK PASSED: 136 arcs of func mode at SS within 1.0 ps of flat timing, worst 0.64 ps
   VIEW CHECK PASSED: 136 arcs of func mode at FF within 1.0 ps of flat timing, worst 0.37 ps
   VIEW CHECK PASSED: 64 arcs of shift mode at SS within 1.0 ps of flat timing, worst 0.61 ps
   VIEW CHECK PASSED: 64 arcs of shift mode at FF within 1.0 ps of flat timing, worst 0.42 ps
   VIEW CHECK PASSED: func shift at slow fast, views of build/handoff-h
   manifest: 30 files, commit 167703ac9776, work tree dirty

The new lines of the manifest read as follows.

.. code-block:: text

   6555d4dbce29e092077ea970acbfd7f043fca7827fbdcb00e2aab3648344fb5e         6119  libourne_bf_shift.sdc          shift constraints, self-contained
   fed84f731ffef7c0566e1c486355feaef056e3c7f0c5649e2fb61dd7c102cd78       819389  libourne_bf_shift_fast.lib     timing model at FF, shift mode
   e80c9c69ae701281db4e94e984fb4a2ac01707ac0497200fbab8880f0ba753d9       780576  libourne_bf_shift_slow.lib     timing model at SS, shift mode
   a080d382797ffd3b1a42826774bc1a0a5313f77e7706c5822df24f93c01a3a54        66113  libourne_bf_shift_timer.sdc    constraints the shift models were written with, as the timer wrote them
   f8e84602ac5a971d311cee2ccdc097ebcd4cedb4c8c8274dc1447abf04a409c1       805062  libourne_bf_shift_typical.lib  timing model at TT, shift mode
       VIEW CHECK PASSED: func shift at slow fast, views of build/handoff-h

The three functional Liberty views, ``libourne_bf.sdc``,
``libourne_bf_func.sdc``, the SPEF files and the abstract of handoff-4 are
byte for byte those of release-1. The expanded shift constraints name the
same reference registers as the functional ones.

Run viewcheck-1 compared the release views with the flat timing of the
handoff-4 netlist, parasitics and constraints, with the following command.

.. code-block:: text

   make view-check HANDOFF_DIR=build/handoff-h VIEW_CHECK_VIEWS=build/handoff \
     VIEW_CHECK_MODES=func VIEW_CHECK_DIR=build/readin-h/viewcheck-1 PNR_THREADS=6

The release views already agreed with flat timing. No fault of the driving
cell was found, and none was made up. The largest difference of each group
is given in the following table in ps.

==========  =============  =============  =============  =============
Group       SS, before     SS, after      FF, before     FF, after
            (viewcheck-1)  (handoff-4)    (viewcheck-1)  (handoff-4)
==========  =============  =============  =============  =============
s_axis      -0.15          -0.15          -0.17          -0.17
m_axis      +0.64          +0.64          +0.37          +0.37
apb_in      +0.47          +0.47          -0.36          -0.36
apb_out     +0.54          +0.54          +0.32          +0.32
irq         +0.46          +0.46          +0.31          +0.31
scan_in     no view        -0.06          no view        -0.07
scan_out    no view        +0.61          no view        +0.42
==========  =============  =============  =============  =============

The late clock-to-output arcs read 0.2 to 0.7 ps more than flat timing on
every output, and every other arc agrees within 0.5 ps. These lines of the
SS report show both.

.. code-block:: text

   group     port               arc    edge     clock load/slew      view      flat difference
   m_axis    m_axis_tvalid      early  rise       0.0   0.00 fF    317.21    317.21     +0.00
   m_axis    m_axis_tvalid      late   rise       0.0   0.00 fF    367.92    367.34     +0.58
   s_axis    s_axis_tvalid      setup  rise       0.0    0.0 ps    223.88    223.88     -0.00
   s_axis    s_axis_tvalid      hold   fall       0.0    0.0 ps     87.73     87.73     -0.00

The first version of the check compared the load index of an output with
the same load at the flat port and read the views up to 1.6 ps low. The
load index of a view includes the block's own port wire, which the view
gives as the pin capacitance, and a top adds that capacitance to its own
load, so the flat port now gets the index less the pin capacitance. The
tolerance of 1.0 ps was set after this first run had been seen.

Each check written for this work was run on a bad input, as listed in the
following table. A driving cell, a port slew or a clock source latency in
the view session left the arcs of the router's models unchanged, so views
written with them pass the view check. The session check stops them all
the same.

===========================================  ==================================================
Bad input                                    Result
===========================================  ==================================================
View session of SS reading                   ``318 port drives reach the view``
``constraints/func.sdc``                     ``session of func at slow``, exit 1
SS and FF views written by the release       ``VIEW CHECK PASSED`` (viewcheck-2), same arcs as
script with the BUFx4 kept on every input    the release views
SS and FF views with a slew of 40 ps at      ``VIEW CHECK PASSED`` (viewcheck-5)
the clock ports
SS and FF views with a source latency on     ``VIEW CHECK PASSED`` (viewcheck-6)
``clk_core`` of 22.2 and 9.0 ps
SS and FF views written before the clock     ``VIEW CHECK FAILED``, 136 faults at each corner,
tree was propagated                          up to -211.5 ps (viewcheck-3)
FF view with 8 ps added to the arcs of       ``VIEW CHECK FAILED``, the 8 arcs of that port
``m_axis_tvalid``                            (viewcheck-4)
Copy whose ``libourne_bf_shift.sdc`` is      ``FAILED: ... sources or names an installed file``
``constraints/shift.sdc``, in the loop of
the SDC check
Copy without ``libourne_bf_shift_slow.lib``  ``MANIFEST FAILED: missing``
                                             ``['libourne_bf_shift_slow.lib'], unknown []``
===========================================  ==================================================

The report of viewcheck-4 ends as follows.

.. code-block:: text

   FAIL  m_axis_tvalid early rise at 0.0 ps, 0.00 fF: view 181.08 ps, flat 173.48 ps
   FAIL  m_axis_tvalid early rise at 40.0 ps, 11.28 fF: view 204.00 ps, flat 196.41 ps
   ...
   VIEW CHECK FAILED: 8 faults in func at FF, libourne_bf_fast.lib

For the tolerance, a session on the flat block of viewcheck-2 timed the
clock-to-output of ``m_axis_tvalid`` with and without a BUFx4 driving
``clk_core``:

.. code-block:: text

   driver slow: m_axis_tvalid late 386.15 -> 408.33 (+22.18), early 334.23 -> 352.85 (+18.62)
   driver fast: m_axis_tvalid late 207.96 -> 216.96 (+9.00), early 180.97 -> 188.61 (+7.64)

The views of viewcheck-2, -3, -5 and -6 were written by scripts of the run
folders in ``build/readin-h``, not by ``make handoff``. A plain ``make
handoff`` into ``build/handoff`` was not run, to leave the release hand-off
as it is. The view check reads two points of each table of 27 ports at SS
and FF, and the TT views are not compared. It does not compare the arcs
of the functional ports in the shift views, which the shift constraints
bound to one functional period. The 0.2 to 0.7 ps of the late arcs is not
explained.
