..  ==========================================================================
..  ir.rst    Static drop at the register files
..  ==========================================================================

=====================================
Run record: static drop
=====================================

1. Cause
========

The first whole sign-off runs on the routed layout failed the drop check at
the register files, with the standard cells far below the limit.

.. code-block:: text

   FAIL  ir   0 of 2 items passed
         fail drop/VDD: 3.3217 % (at most 2), 23.3 mV at u_wgt_mem.u_macro (138.634, 60.384)
         fail drop/VSS: 3.1569 % (at most 2), 22.1 mV at u_wgt_mem.u_macro (138.634, 59.616)

The sign-off power report gives each register file 6.05 mW from its Liberty
view, to which the limits add 2 mW, so each file is analysed at 8.05 mW
(11.5 mA at 0.7 V). Every net of the block is fed over its M9 straps, so the
whole drop lies between M9 and the macro's M4 stripes. Each 32x46 file has
eleven M4 stripes a net and each 64x64 file nineteen. The grid crossed each
macro with one VDD-VSS pair of M9 straps, so every stripe met its net
through one via stack. The grid generator gives V5 a single cut in those
stacks, because the kit's M5-M6 via rule is written for the 24 nm M5 wire.
With 11.8 ohm for that cut and about 7 ohm for the other levels, one stripe
of about 1 mA dropped some 20 mV, and the stripe itself the rest.

Two stacks of the 64x64 files (the top VSS stripe of ``u_cov_mem1`` and the
bottom one of ``u_cov_mem0``, where the macros abut) had no stack at all.

2. Drop estimate of the flow
============================

``make ir-estimate`` (``flow/ir_estimate.tcl``) solves the grid of any
saved stage with the platform's wire and cut resistances, M7's sheet
resistance for M8 and M9, every register file at 8.05 mW and the rest of the
63.4 mW shared by the placed cells in proportion to their area. At the
floorplan only the macros draw current, which is enough to judge their drop,
since the straps that feed them are sources along their whole length. On
the same layouts it reads somewhat higher than the sign-off check at the
macros:

========================  ===============  ===============  ===============
Layout                    Net, place       Estimate         Sign-off
========================  ===============  ===============  ===============
signoff-4                 VDD, u_inv_mem0  27.2 mV (3.89%)  23.3 mV (3.32%)
signoff-4                 VSS, u_inv_mem0  27.2 mV (3.89%)  22.1 mV (3.15%)
flow-ir                   VDD, u_inv_mem0   8.0 mV (1.15%)   7.2 mV (1.03%)
flow-ir                   VSS, u_inv_mem0   8.0 mV (1.15%)   7.0 mV (1.00%)
========================  ===============  ===============  ===============

So a grid whose estimate stays under about 2.2% at the macros meets the 2%
limit there. The estimate does not find the worst standard-cell node, which
on flow-ir is a clock leaf buffer (8.9 mV in the sign-off check), because it
spreads the cell power by area.

3. Attempts
===========

The attempts are listed in the following table. The first four are from the
runs before signoff-4, the others from this grid work.

=========================================  ===================================================
Attempt                                    Outcome
=========================================  ===================================================
M9 strap pitch 10.8 um to 5.4 um           sign-off 3.32% (signoff-4)
Second M9 strap definition over the        the grid generator ignored the second definition of
macro columns                              the layer; not measured
Separate macro grid                        cut the core straps over the macros, reverted; not
                                           measured
M9 pitch 2.7 um with 0.3 um straps         the bit-slice columns found no free site between the
                                           strap pairs; not measured
Split cuts in the generator's stacks       estimate 4.8% to 6.2%: each split cut got its own
(``-split_cuts`` on M5, M6, M7)            landing and only one of them met the level above
Extra straps 0.2 um apart, stacks copied   estimate 1.29%; the router found 18 M9 spacing
without the generator's metal patches      faults (straps of 0.6 um need 0.5 um) and 2,136 M5,
                                           M6 and M8 step and shape faults at the copies
Extra straps at the grid's 0.6 um          estimate 1.15%; routed with no violation; sign-off
spacing, copies with patches, seven V5     grid, power, routing, drc and ir checks passed
cuts a stack (flow-ir)                     (1.27% VDD, 1.00% VSS)
=========================================  ===================================================

4. Grid of the fix
==================

``flow/macro_straps.tcl`` runs after the grid generator. For each register
file it fills the M5 landing of every stack under the pair with single-cut
V5 vias at a 64 nm pitch (seven cuts), gives the stripes that the generator
left without a stack a copy of the nearest one, and draws more M9 straps of
the grid's width and spacing beside the pair, as far as the stripes reach,
each with a copy of the stacks of its net. A 32x46 file now has two stacks
a stripe and net, a 64x64 file three, each with seven V5 cuts. The added
straps run the height of the die and are pins, like the grid's own. They
have no stacks to the rails, so the bit-slice columns may stand under them.

The drop map of the trial layout (flow-ir, sign-off ``ir`` check, out folder
``build/signoff-ir-d2``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 630 s
   VDD  worst 8.9 mV (1.27%) at clkbuf_leaf_10_clk_core (25.65, 88.29)
        register files 7.2 mV (u_wgt_mem, u_inv_mem0, u_inv_mem1)
   VSS  worst 7.0 mV (1.00%) at u_wgt_mem.u_macro (138.634, 59.616)

The register files are no longer the worst VDD node. The closing figures are
those of the clean build in the run table.
