..  ==========================================================================
..  signoff_final.rst    Whole sign-off runs on the final RTL
..  ==========================================================================

=====================================
Run record: final sign-off runs
=====================================

Run signoff-3 rebuilt the layout from the final RTL (the steering registers
and sample selects of the mutation fix, the new testbench probes) on the
450-row outline, and ran ``make signoff SIGNOFF_ARGS=--record``. It ended
``SIGNOFF OPEN`` with 27 checks passed and ``ir`` open, at 52.8%
utilization.

At RTL freeze the outline was then fixed from that layout's area at 54%
(README, RTL freeze). Run signoff-4 rebuilt every stage on the 444-row
outline and ran the same command.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.3231 % (at most 2), 23.3 mV at u_wgt_mem.u_macro (138.634, 60.384)
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN libourne_bf (not signed off): 27 passed; open: ir

The two runs compare as the following table shows.

=========================  ==============  ==============
Figure                     signoff-3       signoff-4
=========================  ==============  ==============
Die                        182.25 x 121.5  179.82 x 119.88
Utilization                52.8%           54.1%
Setup slack, SS            +37.6 ps        +37.2 ps
Hold slack, FF             +13.1 ps        +10.0 ps
Insertion delay, SS        214.2 ps        224.4 ps
Skew, SS                   15.0 ps         19.4 ps
Wire length                571,264 um      581,940 um
Static drop, VDD           3.32%           3.32%
=========================  ==============  ==============

The tighter outline cost 0.4 ps of setup and 3.1 ps of hold, and the drop
at the register files did not move, since it lies in the stacks above each
macro. ``runs/signoff.csv`` holds the figures of signoff-4, and
``signoff_final.txt`` its verdict lines. Nothing was left unchecked by the
command but what it marks N/A: no frozen start, no rebuilt view, no antenna
rules in the kit, no hardened level and no planted fault.
