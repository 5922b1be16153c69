..  ==========================================================================
..  ir.rst    Static drop at the register files
..  ==========================================================================

=====================================
Run record: static drop
=====================================

The first whole sign-off run on the routed layout failed the drop check at
the three 32x46 register files, with the standard cells far below the limit.

.. code-block:: text

   FAIL  ir   0 of 2 items passed
         fail drop/VDD: 3.3217 % (at most 2), 23.3 mV at u_wgt_mem.u_macro (138.634, 60.384)
         fail drop/VSS: 3.1569 % (at most 2), 22.1 mV at u_wgt_mem.u_macro (138.634, 59.616)

The worst standard-cell node of the same analysis sits 8.1 mV below the
supply, and the two 64x64 files drop 14.2 mV. The sign-off power report
(``power/instances.tsv``) gives each register file 6.05 mW from its Liberty
view, to which the limits add the 2 mW of the specification, so each file is
analysed at 8.05 mW. The specification takes each SRAM as 2 mW in all. The
macro current enters through its eleven M4 stripes per net, and each stripe
reaches the M9 strap pair above it through one via stack with a single V5
cut, which is where the drop lies.

The attempts and their outcome are listed in the following table.

=======================================  ====================================
Attempt                                  Outcome
=======================================  ====================================
M9 strap pitch 10.8 um to 5.4 um         VDD 8.5% to 4.9% in the flow's own
                                         estimate; sign-off 3.32%
Second M9 strap pair over the macro      the grid generator ignored the second
columns                                  definition of the layer
Separate macro grid                      cut the core straps over the macros,
                                         reverted
M9 pitch 2.7 um with 0.3 um straps       the bit-slice columns found no free
                                         site between the strap pairs
                                         (placement stopped in the slice
                                         script), reverted
=======================================  ====================================

The item stays open in ``signoff/pending``. A grid that reaches each macro
stripe through two stacks a net (or a stack with several V5 cuts) is the
remaining fix.
