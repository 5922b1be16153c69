..  ==========================================================================
..  signoff_final.rst    Whole sign-off runs on the final RTL
..  ==========================================================================

=====================================
Run record: final sign-off runs
=====================================

1. Runs on the first grid
=========================

Run signoff-3 rebuilt the layout from the final RTL on the 450-row outline
and ran ``make signoff SIGNOFF_ARGS=--record``. It ended ``SIGNOFF OPEN``
with 27 checks passed and ``ir`` open, at 52.8% utilization. At RTL freeze
the outline was then fixed from that layout's area at 54% (``doc/releases.rst``,
section 4), and run signoff-4 rebuilt every stage on the 444-row outline and
ran the same command. It ended ``SIGNOFF OPEN`` as well, with the drop at
the register files at 3.32% (``signoff_final.txt`` holds its verdict lines).

2. Runs on the reworked grid
============================

The power grid was then reworked over the register files (``ir.rst``), and
run signoff-5 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of ``e7251df``. It ended ``SIGNOFF PASS``, 27 checks passed, and recorded
``runs/signoff.csv``. The bench then gained the skip snapshots of the
``silent`` case (test plan, section 4.2), and run release-1 ran ``make
signoff`` on a clean checkout of ``7254c65``, the sources of release 1.0,
followed by ``make readin`` (run readin-3) and ``signoff run
signoff/libourne_bf.toml --release`` (run release-check).

.. code-block:: text

   release-1, make signoff:
   SIGNOFF PASS libourne_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   release-check, signoff run --release:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1315 s
   PASS  mutants      2 of 2 items passed, 1497 s
   PASS  ir           2 of 2 items passed, 1565 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS libourne_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both verdict lines read the same. The ``report.json`` of release-check
records ``"release": true``, so the release bars were applied, and nothing
was open. The whole ``make signoff`` of release-1 took 36 min (synthesis
included) and release-check 26 min, with eight cores.

The runs compare as the following table shows.

=========================  ==============  ==============  ==============
Figure                     signoff-4       signoff-5       release-1
=========================  ==============  ==============  ==============
Verdict                    OPEN (ir)       PASS            PASS
Utilization                54.1%           54.4%           54.4%
Setup slack, SS            +37.2 ps        +29.4 ps        +29.4 ps
Hold slack, FF             +10.0 ps        +8.3 ps         +8.3 ps
Insertion delay, SS        224.4 ps        211.4 ps        211.4 ps
Skew, SS                   19.4 ps         22.5 ps         22.5 ps
Wire length                581,940 um      583,570 um      583,570 um
Static drop, VDD           3.32%           1.27%           1.27%
Control mutants caught     18 of 20        18 of 20        19 of 20
Line coverage              99.5%           99.5%           99.7%
=========================  ==============  ==============  ==============

The extra straps and stacks over the register files cost 7.8 ps of setup and
1.7 ps of hold at the corners that bind, and took the drop at the register
files from 23.3 mV to 7.2 mV. The layout of release-1 is the layout of
signoff-5, since the flow reran from the same netlist and settings with the
same result (the final DEF of both is byte for byte equal). Nothing was left unchecked by the command but what
it marks N/A: no frozen start, no rebuilt view, no antenna rules in the kit,
no hardened level and no planted fault. The DRC deck runs on 44 of the
die's 216 windows in a run; two more draws of 44 (``--seed 2`` and ``3``,
``--only drc``, on the layout of signoff-5) also passed.
