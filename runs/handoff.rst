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
