..  ==========================================================================
..  README.rst    Table of runs and their records
..  ==========================================================================

=====================
Libourne-BF runs
=====================

1. Table
========

Each run that decided something is listed in the following table. Slacks are
at the slow corner in the func mode (hold at the fast corner), in ps. Area is
standard-cell area without fill, in um2. A dash marks a figure that the stage
does not give.

================  ==============  ========  ========  ======  ========  =====  ========  =====================
Run               Stage reached   WNS       TNS       Hold    Overflow  DRC    Area      Record
================  ==============  ========  ========  ======  ========  =====  ========  =====================
model-1           model           \-        \-        \-      \-        \-     \-        model_null_depth.rst
synth-1           synthesis       +5.6      0         \-      \-        \-     9,005.7   tools/logs/synth.log
place-1           placement       -12.1     -34.8     +19.3   0         \-     \-        place_1.rst
signoff-1         GDS, sign-off   +28.5     0         +8.9    0         6,279  10,646    signoff_1.rst
signoff-2         GDS, sign-off   +37.6     0         +13.1   0         0      10,660    signoff_1.rst, ir.rst
signoff-3         GDS, sign-off   +37.6     0         +13.1   0         0      10,660    signoff_final.rst
signoff-4         GDS, sign-off   +37.2     0         +10.0   0         0      10,633    signoff_final.rst
================  ==============  ========  ========  ======  ========  =====  ========  =====================

``synth-1`` is the first synthesis of the full RTL (63,129 cells, slack of
the layout estimate). ``place-1`` is the first placement (ideal clocks).
``signoff-1`` and ``signoff-2`` are whole runs of ``make signoff`` on the
first routed layout, before and after the via-pitch fix; their DRC column
counts the markers that sign-off judges. ``signoff-3`` is the same layout
flow on the final RTL, and ``signoff-4`` the final layout on the outline
fixed at RTL freeze (444 rows).

2. Excerpts
===========

``signoff_final.txt`` holds the verdict lines, the project's own checks and
the figures of signoff-4. ``libourne_bf_route.txt`` holds the per-stage timing, the global-route usage,
the router and antenna results and the clock, Vt and sign-off excerpts of the
layout run. ``libourne_bf_slices.txt`` holds the head of the slice report.
``libourne_bf_place.png`` shows the placement density and
``libourne_bf_route.png`` the routed clock nets.
