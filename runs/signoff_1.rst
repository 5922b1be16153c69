..  ==========================================================================
..  signoff_1.rst    First whole sign-off runs on the routed layout
..  ==========================================================================

=====================================
Run record: first whole sign-off
=====================================

The first routed layout (62,929 cells after synthesis, 72,068 placed with
taps, fill excluded, 52.8% utilization) went through ``make signoff``. The
run ended SIGNOFF FAIL with 23 checks passed and six failed.

.. code-block:: text

   FAIL  structure  fail unread_input: apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  crossings  fail unlisted/func: 1086 crossings with no [[crossing]] entry
   FAIL  ir         fail drop/VDD: 3.3217 % (at most 2), 23.3 mV at u_wgt_mem.u_macro
   ERROR mutants    run test=workload of lbf_tb does not pass on the RTL as Yosys reads it
   FAIL  drc        fail rule/M5.W.3: 6279 of 'M5 horizontal width may not be an even
                    integer multiple of its minimum width'
   ERROR record     runs/signoff.csv has no row for libourne_bf

The causes and fixes were these.

* ``structure`` and ``crossings``: the configuration listed no crossing and
  no unread input. The handshake requests, acknowledges and reset states are
  now synchronisers, the payloads qualified data, and the two ignored address
  bits and ``apb_penable`` are listed with their reason. Both checks pass.
* ``mutants``: the front end of the mutation check read a variable
  part-select on the 256-bit steering shadow as a write to antenna 0 only, so
  both beams came out equal after the first swap. The steering words became
  one register per antenna behind an explicit read mux, and the sample
  selects of the beam and covariance MACs use concatenated offsets. All
  twelve runs then pass on that reading, and the check passes.
* ``drc``: the via arrays of the power stacks at a cut pitch of 0.114 um
  left M5 landings of 0.480 um, an even multiple of the M5 width. A pitch of
  0.116 um gives 0.488 um and no marker.
* ``ir``: open, see the drop record.
* ``record``: the final run is made with ``--record``.

The second whole run, on the same RTL with the drc fix and the new
configuration, gave the following figures against the first.

=====================  ==============  ==============
Figure                 First run       Second run
=====================  ==============  ==============
Setup slack, SS        +28.5 ps        +37.6 ps
Hold slack, FF         +8.9 ps         +13.1 ps
DRC markers judged     6,279           0
Checks failed          6               2 (ir, record)
Drop, VDD              3.32%           3.32%
=====================  ==============  ==============
