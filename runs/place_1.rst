..  ==========================================================================
..  place_1.rst    First placement at 1.1 GHz
..  ==========================================================================

=====================================
Run record: first placement
=====================================

The first full netlist (63,129 cells, 11,773 flops, no SLVT) was placed in a
182.25 um by 121.5 um outline at 50.3% utilization, with scan flops swapped,
eight chains stitched and 1,442 registers placed in bit slices. Timing at
the slow corner in the func mode, with ideal clocks, OCV and uncertainty:

.. code-block:: text

   after global placement   WNS  -3.7 ps   TNS  -7.3 ps
   after placement          WNS -12.1 ps   TNS -34.8 ps   6 endpoints
   hold                     +19.3 ps

All six failing endpoints were ``u_sched.u_lane0.part_high[*]``, the first
stage of the lane multiplier. The path starts at ``operand_b_im[21]``, whose
output crosses the slice band (87 ps of wire), then fans out to 40 gates and
24 levels of adders. The cause is mainly the depth of that stage, with about
40 ps of wire from the bit-slice spread. Slicing the multipliers' own
internal registers had cost 254 ps in a trial, so those registers are left
to the placer. The figure lies inside the -45 ps bound of a first placement,
and the clock tree and repair closed it (route record).
