..  ==========================================================================
..  specification.rst    Libourne-BF block specification
..  ==========================================================================

==================================
Libourne-BF block specification
==================================

1. Design
=========

Libourne-BF is a time-domain uplink MVDR beamformer for eight antennas. It
takes one 256-bit sample beat at most every 16 cycles of ``clk_core`` (1.1 GHz
or 1.25 GHz), keeps a running inverse of the spatial covariance by rank-one
Sherman-Morrison updates with a forgetting factor, recomputes the
distortionless weights of two beams at each symbol edge, and applies them
sample by sample at a constant latency of 25 cycles. It also accumulates a
windowed covariance estimate, which software reads over APB and which sets the
diagonal load when the inverse is reseeded. A reseed is commanded by software
or, with ``AUTO_RESEED`` set, follows a skipped update at the next tick.

The block is hardened as one flat ASAP7 macro named ``libourne_bf``. The RU
ASIC places four copies, one per 50 MHz carrier and polarization. The block
has two speed grades, with ``clk_core`` at 1.1 GHz and at 1.25 GHz. Both
use one layout and behave alike at the ports cycle for cycle, and section
12.4 gives their targets.

The following table lists the main parameters.

================================  ==========================================
Parameter                         Value
================================  ==========================================
Antennas                          8, 16-bit I and Q each (Q1.15)
Beams                             2, 16-bit I and Q each (Q1.15)
Sample rate                       61.44 Msps, one beat per sample
Core clock ``clk_core``           1.1 GHz (0.909 ns) or 1.25 GHz (0.800 ns)
Register clock ``pclk``           250 MHz, asynchronous to ``clk_core``
Sample spacing                    16 ``clk_core`` cycles or more
Decimation D                      16 to 256 accepted samples per snapshot
Forgetting factor                 1 - 2^-m, m from 4 to 10
Covariance window N               1 to 4096 snapshots
Update lanes (``LANES``)          2
Update time                       107 cycles, tick to last write
Weight job time                   114 cycles, start to last write
Ingress-to-beam latency           25 cycles, constant
SRAM macros                       5
================================  ==========================================

2. Arithmetic
=============

2.1 Conventions
---------------

All values are two's complement integers. A complex value has an I (real)
part and a Q (imaginary) part of the same width. Every operation below is
exact on integers unless a rounding or saturation is named.

``rne(v, n)`` divides ``v`` by ``2^n`` and rounds to the nearest integer,
ties to even. For ``n = 0`` it returns ``v``. Let ``q = floor(v / 2^n)`` and
``r = v - q 2^n``. The result is ``q + 1`` if ``r > 2^(n-1)``, or if
``r = 2^(n-1)`` and ``q`` is odd, and ``q`` otherwise. For ``n < 0`` it
returns ``v 2^-n``, which is exact.

``bitlen(h)`` of an integer ``h >= 0`` is 0 for ``h = 0`` and
``floor(log2 h) + 1`` otherwise.

``sat(v, w)`` clamps ``v`` to the range of a ``w``-bit signed integer,
``-2^(w-1)`` to ``2^(w-1) - 1``.

Both are applied to the I and Q parts separately. The complex product
``a b`` has I part ``aI bI - aQ bQ`` and Q part ``aI bQ + aQ bI``. The product
``a conj(b)`` has I part ``aI bI + aQ bQ`` and Q part ``aQ bI - aI bQ``.

2.2 Formats
-----------

The formats are listed in the following table. An integer ``v`` of a format
with ``f`` fraction bits stands for ``v / 2^f``.

========================  ==============  =================================
Quantity                  Width (I, Q)    Meaning
========================  ==============  =================================
Sample ``x_a``            16, 16          Q1.15
Steering vector ``a_b``   16, 16          Q1.15
Covariance product        20, 20          units of 2^-17
Covariance accumulator    32, 32          units of 2^-17
Window trace              36              unsigned, units of 2^-17
Inverse mantissa ``M``    18, 18          integer, scale-free
Forgetting scalar ``s``   36              unsigned, 8 fraction bits of M
Vectors ``k``, ``u``      24, 24          units of M
Gain ``g``                24, 24          scaled by the reciprocal exponent
Weight mantissa ``w``     18, 18          Q2.16, scaled by ``2^E``
Weight exponent ``E``     5               unsigned, one for each beam
Beam output               16, 16          Q1.15, saturated
========================  ==============  =================================

3. Sample path
==============

3.1 Accepted beats
------------------

A beat (``s_axis_tvalid`` high) is accepted when the core is out of reset and
either it is the first beat since reset or at least 16 cycles have passed
since the previous accepted beat (a beat in cycle ``c`` after an accepted beat
in cycle ``c - 16`` is accepted). Any other beat is dropped, counted in
``DROPS`` and sets the sticky flag ``BEAT_DROPPED``. A dropped beat has no
effect on the samples, edges, ticks or outputs. Accepted samples are numbered
from 0 after reset.

An accepted beat with ``s_axis_tuser`` high is a symbol edge.

3.2 Per-sample order
--------------------

For each accepted sample ``n`` the following steps happen in this order.

1. If a weight swap is pending and its countdown is above zero, the
   countdown falls by one.
2. If sample ``n`` is an edge and a swap is pending, the halves of the weight
   memory swap if the countdown is zero (``SWAPS`` counts it, the pending swap
   ends and the weights become valid). Otherwise the edge is a late edge and
   ``LATE_SWAPS`` counts it. An edge also sets the edge-pending flag.
3. The beam outputs of sample ``n`` are computed with the active half after
   step 2 (section 7).
4. The decimation counter rises by one. When it reaches D it returns to zero
   and sample ``n`` is a tick. Its snapshot ``x`` is sample ``n``, and the
   slot of section 3.3 runs.

The decimation counter is zero after reset.

3.3 Slot of a tick
------------------

The slot of a tick runs these steps in this order.

1. A commit or command that has reached ``clk_core`` before the tick takes
   effect (section 8). Its tick index is recorded.
2. If a reseed is pending, the inverse is reseeded (section 5.2) and the
   pending reseed ends. Otherwise, if adaptation is enabled and the inverse is
   valid, the inverse is updated with ``x`` (section 5.3). A command makes a
   reseed pending (section 8.1), and so can a skipped update while
   ``AUTO_RESEED`` is set (section 5.5).
3. If adaptation is enabled, the inverse is valid and the edge-pending flag is
   set, the weight job of section 6 runs, the edge-pending flag clears, and a
   swap becomes pending with a countdown of 16.
4. If adaptation is enabled, ``x`` is added to the covariance window
   (section 4).

A swap that was already pending is replaced by the new one, so the weights of
the newest job swap in at the first edge at or after its tick's sample index
plus 16. Symbol edges must be at least D + 15 accepted samples apart for each
to swap in the job of the edge before it. Closer edges are accepted, but can
keep the swap pending indefinitely. Ticks are numbered from 0 after reset
(``TICKS``).

Step 4 comes after step 2, so a reseed in the slot of the tick that closes a
window uses the trace of the window closed before it.

The results of a slot depend on the sample stream and the commands alone.
The hardware ends every slot before the next tick at any spacing, and
section 11.4 gives the cycle in which each kind of slot ends.

4. Covariance window
====================

For each snapshot the accumulator adds the outer product ``x x^H``. Element
``(i, j)`` adds ``c_ij = rne(x_i conj(x_j), 13)``, a 20-bit value whose
magnitude is at most 2^18. The first snapshot of a window writes ``c_ij``,
and each later one adds it to the 32-bit accumulator, which cannot overflow
within 4096 snapshots.

The window closes on its N-th snapshot, where N is the active window length.
A window whose count already reaches or exceeds a newly committed N closes
on its next snapshot. On closing, the accumulator banks swap (ping-pong), ``WINDOWS``
rises by one and is the new window's sequence number, and the trace of the
closed window is stored:

    ``T = sum over i of I(C_ii)``

``T`` is at most 2^33 and reads as ``TRACE_LO`` and ``TRACE_HI``. It is zero
after reset.

The closed window is read over APB one element at a time (see the interface
document, section 4.6). Element ``(i, j)`` sits at word ``8 i + j``. Each word
is returned with the sequence number of the closed window at the moment it
was read, so software sees a swap during readout. Before the first window has
closed since reset, the sequence number is 0 and the data is undefined.

5. Inverse tracking
===================

5.1 State
---------

The inverse is held as an 8 x 8 Hermitian matrix of 18-bit mantissas ``M``,
a forgetting scalar ``s`` and a pending shift ``p`` from 0 to 16. The
unnormalized inverse is ``M 2^p``. The true inverse is proportional to it,
and the factor is never stored, because neither the recursion nor the weights
depend on it. ``M`` and ``s`` scale together: doubling both changes no later
result but the rounding.

After reset the inverse is invalid. Updates and weight jobs are skipped until
the first reseed.

5.2 Reseed
----------

A reseed sets

* ``M_ii = 2^16`` (I part) and every other part to 0,
* ``p = 0``,
* ``s = max(LOAD_MIN, rne(T, LOAD_SHIFT))``, where ``T`` is the trace of
  the last window closed before the slot,

and marks the inverse valid. ``LOAD_MIN`` is never 0 after reset, so the load
is defined before any window has closed and for an all-zero window.

5.3 Update
----------

The update applies one Sherman-Morrison step with snapshot ``x``. With
``lambda = 1 - 2^-m``, it is the recursion
``P <- (P - P x x^H P / (lambda + x^H P x)) / lambda`` in unnormalized form, in
which the division by ``lambda`` becomes a multiplication of ``s``.

1. ``M' = M << p`` on every part, and ``s' = min(s << p, 2^36 - 1)``.
2. ``s1 = max(rne(s' (2^m - 1), m), 2^16)``. The floor keeps the forgetting term
   at least 2^-8 of the largest mantissa, so that a long silent input cannot
   shrink it to nothing and a returning signal cannot drive the inverse
   indefinite.
3. ``k_i = rne(sum over j of M'_ij x_j, 15)`` for ``i`` from 0 to 7.
4. ``alpha = rne(sum over i of (I(x_i) I(k_i) + Q(x_i) Q(k_i)), 15)``.
5. ``d = s1 + 256 alpha``. If ``d < 2^11`` the update is skipped: ``M``, ``s``
   and ``p`` keep their values, ``SKIPS`` counts it and the sticky flag
   ``UPDATE_SKIPPED`` is set. A skip with ``AUTO_RESEED`` set also makes a
   reseed pending (section 5.5).
6. ``(y, e) = recip(d)`` (section 5.4).
7. ``g_i = rne(k_i y, 18)`` for each part.
8. For ``i < j``: ``I(N_ij) = sat(I(M'_ij) - I(t_ij), 18)`` and
   ``Q(N_ij) = min(max(Q(M'_ij) - Q(t_ij), -(2^17 - 1)), 2^17 - 1)``, with
   ``t_ij = rne(g_i conj(k_j), e - 8)``. The Q part saturates symmetrically
   so that its conjugate fits 18 bits. ``N_ji = conj(N_ij)``. On the
   diagonal, ``I(N_ii) = sat(I(M'_ii) - I(t_ii) + 1, 18)`` and ``Q(N_ii) = 0``.
   The added LSB is a diagonal leakage against the rounding of 18-bit
   mantissas under a strong interferer. It does not keep the stored inverse
   positive definite against every input: after a reseed at ``LOAD_MIN`` of
   0x10000 and ``m = 4``, a chosen run of 17 snapshots drives ``d`` to
   -33,662 (testbench run ``silent``), and step 5 then skips the update.
9. ``M = N``, ``s = s1``, and ``p`` is the headroom of ``N``: with ``h`` the
   largest of ``v`` for ``v >= 0`` and ``-v - 1`` for ``v < 0`` over every part
   of ``N``, ``p = 16 - floor(log2 h)`` for ``h >= 1``, clamped to 0 or more,
   and ``p = 0`` for ``h = 0``. ``UPDATES`` counts the update.

Only the upper triangle is computed and the lower is its conjugate, because
independent rounding of ``(i, j)`` and ``(j, i)`` leaves an anti-Hermitian
error that the forgetting factor amplifies until the inverse diverges.

The shift in step 8 is at least 3, because ``d >= 2^11`` gives ``e >= 11``.
A skipped update changes nothing, so with ``AUTO_RESEED`` clear an inverse
that has become indefinite stays so until software reseeds it. Software
should then reseed when ``UPDATE_SKIPPED`` is set (it can raise ``irq``).
With ``AUTO_RESEED`` set the block reseeds at the next tick (section 5.5).
``k`` fits 23 bits, because ``|M'| < 2^17`` and ``|x| <= 2^15``.

5.4 Reciprocal
--------------

``recip(v)`` takes an integer ``v >= 1`` and returns a mantissa ``y`` and an
exponent ``e`` with ``1 / v`` close to ``y 2^-(18 + e)``.

1. ``e = floor(log2 v)``.
2. ``dm = rne(v, e - 17)`` for ``e >= 17``, else ``v << (17 - e)``. Where
   the rounding gives ``2^18``, ``dm`` is ``2^17`` and ``e`` becomes
   ``e + 1``, so that ``2^17 <= dm < 2^18`` and the returned ``e`` is the
   incremented one.
3. ``y0 = SEED[(dm >> 11) mod 64]``, with
   ``SEED[i] = floor(2^25 / (129 + 2 i) + 1/2)``.
4. Two Newton steps, for ``t`` from 0 to 1:
   ``y(t+1) = rne(y(t) rne(2^36 - dm y(t), 18), 17)``.
5. ``y = y2``.

The reciprocal is never given a value below 1: the update skips at
``d < 2^11`` and the weight job does not divide by ``q <= 0``.

5.5 Automatic reseed
--------------------

The block can reseed the inverse on its own after a skipped update. The
setting is ``AUTO_RESEED``, bit 3 of ``CONTROL``. Like ``ENABLE`` it is
carried by every command and takes effect in step 1 of a slot. ``STATUS``
bit 11 mirrors the core's active value (interface document, section 4.4).

An update that is skipped for ``d < 2^11`` in a slot whose active
``AUTO_RESEED`` is 1 makes a reseed pending. ``SKIPS`` counts the skip and
``UPDATE_SKIPPED`` is set, as in step 5 of section 5.3. Step 2 of the next
slot consumes the pending reseed exactly as it consumes a commanded one. The
load follows section 5.2, with the configuration active after step 1 and the
trace of the last window closed before that tick, and no update takes place
in that slot. There is one pending reseed, whether a command or a skip set
it, so a slot reseeds at most once. A pending reseed lasts until step 2 of
the next slot, however long the sample stream pauses, and only a core reset
drops it. No register shows it.

The weight job of the skip's slot, if one is due, still uses the inverse
that the skip left unchanged. The job of the next slot uses the reseeded
inverse.

The first update after a reseed is never skipped. It starts from
``M = 2^16 I`` and ``p = 0``, which give ``k = 2x``, ``alpha >= 0`` and
``d >= s1 >= 2^16`` for any snapshot and load. At least one completed update
(``UPDATES`` rises) therefore separates two automatic reseeds, and their tick
indexes differ by 3 or more.

With ``AUTO_RESEED`` 0 no skip makes a reseed pending. A block in which no
``CONTROL`` write has set bit 3 since the earlier of the last ``rst_core_n``
and the last ``presetn`` matches release 1.0 at every port and register.
Clearing ``AUTO_RESEED`` does not cancel a reseed that is already pending.

The outcome of each case that involves an automatic reseed is given in the
following table. The consuming slot is the slot after the skip.

+---------------------------------------+-----------------------------------------------+
| Case                                  | Outcome                                       |
+=======================================+===============================================+
| A command with ``RESEED`` takes       | One reseed. The two requests merge, so their  |
| effect in the consuming slot          | order is free. ``COMMAND_TICK`` records the   |
|                                       | command as usual.                             |
+---------------------------------------+-----------------------------------------------+
| A ``CLEAR`` takes effect in the       | The reseed takes place. The clear sets        |
| consuming slot                        | ``SKIPS`` and ``UPDATE_SKIPPED`` to zero, so  |
|                                       | the skip that caused it is no longer counted. |
|                                       | Clear and reseed act on separate state, so    |
|                                       | their order is free.                          |
+---------------------------------------+-----------------------------------------------+
| ``ENABLE`` 0 takes effect in the      | The reseed takes place, as a commanded reseed |
| consuming slot                        | does with adaptation disabled. No update,     |
|                                       | weight job or accumulation follows.           |
+---------------------------------------+-----------------------------------------------+
| ``AUTO_RESEED`` 0 takes effect in the | The reseed takes place. The setting decides   |
| consuming slot                        | whether a skip makes a reseed pending, not    |
|                                       | whether a pending one is consumed.            |
+---------------------------------------+-----------------------------------------------+
| A command reaches the core after the  | A skip is judged by the ``AUTO_RESEED`` that  |
| skip's tick                           | is active after step 1 of its own slot. A     |
|                                       | command whose ``COMMAND_TICK`` is the next    |
|                                       | tick is a consuming-slot case of this table,  |
|                                       | and one that takes effect later has no        |
|                                       | bearing on the skip. A skip before            |
|                                       | ``AUTO_RESEED`` is set gets no reseed later.  |
+---------------------------------------+-----------------------------------------------+
| Core reset with a reseed pending      | The pending reseed is dropped, the inverse is |
|                                       | invalid and the core's ``AUTO_RESEED`` is 0,  |
|                                       | as ``STATUS`` bit 11 shows. ``CONTROL`` keeps |
|                                       | the written bit, so software writes           |
|                                       | ``CONTROL`` again after a core reset, as it   |
|                                       | commits again.                                |
+---------------------------------------+-----------------------------------------------+
| ``presetn`` with a reseed pending     | The core keeps the pending reseed and its     |
|                                       | active ``AUTO_RESEED``, which ``STATUS`` bit  |
|                                       | 11 still shows. ``CONTROL`` reads its reset   |
|                                       | value until it is written.                    |
+---------------------------------------+-----------------------------------------------+
| Skip before any window has closed     | The load is ``LOAD_MIN``, because the trace   |
|                                       | is still 0. A window that closes in step 4 of |
|                                       | the skip's slot sets ``T``, and the load is   |
|                                       | ``max(LOAD_MIN, T >> LOAD_SHIFT)``.           |
+---------------------------------------+-----------------------------------------------+
| A commit takes effect in the          | The reseed uses the committed ``LOAD_MIN``    |
| consuming slot                        | and ``LOAD_SHIFT``, because step 1 comes      |
|                                       | before step 2.                                |
+---------------------------------------+-----------------------------------------------+

The registers show a skip and its automatic reseed as the following table
gives, for a consuming slot that takes no command.

====================  ===================================================
Register              After the skip and the reseed
====================  ===================================================
``SKIPS``             one more, for the skip
``UPDATE_SKIPPED``    set, and ``irq`` is high, after the mirror delay, if
                      ``IRQ_MASK`` bit 0 is 1
``UPDATES``           unchanged by the skip and by the reseed
``UPDATE_CYC``        unchanged
``INV_VALID``         1 throughout
``COMMAND_TICK``      unchanged, since no command took effect
``CONTROL``           bit 3 as last written
``STATUS`` bit 11     1 throughout, the setting that made the reseed pending
====================  ===================================================

While ``AUTO_RESEED`` stays 1, each skip is followed by one reseed at the
next tick, so ``SKIPS`` counts the automatic reseeds, except one whose
consuming slot also takes a ``CLEAR``. The automatic reseed has no counter of
its own, and ``STATUS`` bit 11 is its only status field.

6. Weight job
=============

The weight job computes, for each beam ``b`` with steering vector ``a_b``:

1. ``u_i = rne(sum over j of M'_ij a_bj, 15)``, with ``M' = M << p`` and the
   current ``p``, which the job does not change.
2. ``q = rne(sum over i of (I(a_bi) I(u_i) + Q(a_bi) Q(u_i)), 15)``.
3. If ``q <= 0`` every weight of the beam and its exponent are 0 and the
   sticky flag ``BEAMb_QNONPOS`` is set. Otherwise ``(y, e) = recip(q)``,
   ``h_b`` is the largest magnitude of the 16 parts of ``u``,
   ``E_b = max(0, bitlen(h_b) - e)`` and
   ``w_bi = rne(u_i y, e + 2 + E_b)`` for each part.

These are the distortionless weights ``w = P a / (a^H P a)``. Weight ``i`` of
beam ``b`` stands for ``w_bi 2^(E_b - 16)``, a Q2.16 mantissa scaled by the
beam's exponent. No part is saturated, because ``h_b < 2^(e + E_b)`` and
``y < 2^18 + 2^16`` keep every part below ``2^17``. The exponent is at most
24. It is 0 whenever ``h_b < 2^e``, which holds when no part of ``u`` exceeds
``q / 2``, that is, for weights of at most 1/2.

MVDR weights have no fixed bound. Toward a source far above the noise they
grow with the noise subspace of the estimate, and they scale as ``1 / c`` for
a steering vector scaled by ``c``. The exponent takes up both. A steering
vector so small that ``q`` rounds to 0 gives zero weights and sets
``BEAMb_QNONPOS``.

The job writes the 16 weights and the two exponents into the idle half of the
weight memory. They are used after the swap of section 3.2.

7. Beam apply
=============

Beam ``b`` of accepted sample ``n`` is

    ``y_b = sat(rne(sum over a of conj(w_ba) x_a, 16 - E_b), 16)``

with the weight mantissas and exponents of the active half. The sum fits 38
bits. For ``E_b > 16`` the rounding is a shift to the left by ``E_b - 16``. Until the first swap after reset, the
weights are not valid and both beams are 0. Every accepted beat gives exactly
one output beat, 25 cycles after the cycle in which it was accepted, with
``m_axis_tuser`` equal to the input's ``s_axis_tuser``.

8. Control
==========

8.1 Commits and commands
------------------------

Software writes the configuration and both steering vectors into shadow
registers in the ``pclk`` domain and commits them. A commit copies the whole
shadow set to ``clk_core``, where it takes effect in step 1 of the next slot.
A command carries the adaptation enable, the reseed and clear requests and
``AUTO_RESEED``, and takes effect at the same point.
Commits and commands that arrive in the same slot boundary take effect
together. ``COMMIT_TICK`` and ``COMMAND_TICK`` hold the index of the tick at
which the last one took effect.

A commit or command that reaches ``clk_core`` in the cycles just before a tick
may take effect at that tick or the next one. It is certain to take effect at
the next tick if the ``pclk`` edge at which its write completes comes at
least 67 ``clk_core`` cycles before that tick (64 plus the 3 of the payload
crossing, section 9.3).

Reseed sets a pending reseed, which step 2 of the slot consumes. Clear sets
``DROPS``, ``SKIPS``, ``SWAPS``, ``LATE_SWAPS``, ``UPDATE_CYC`` and the
sticky flags to zero. A clear acts at the beat of its tick, so a beat
dropped after that beat is counted after the clear. The enable and
``AUTO_RESEED`` hold their written values. With adaptation disabled, ticks
still count and commits, commands and reseeds take effect, but no update,
weight job or covariance accumulation happens.

8.2 Configuration values
------------------------

The active configuration after ``rst_core_n`` is the reset value of each
field. Out-of-range fields are clamped as the following table states.

========================  ============  ==========  =================================
Field                     Meaning       Reset       Range used
========================  ============  ==========  =================================
``DECIM_M1``              D - 1         15          15 to 255 (below 15 reads as 15)
``FORGET_M``              m             4           4 to 10 (clamped)
``WINDOW_M1``             N - 1         63          0 to 4095
``LOAD_SHIFT``            trace shift   8           0 to 31
``LOAD_MIN``              least load    0x10000     any (0 gives a load of at least
                                                    the trace's share)
``ENABLE``                adaptation    1           0 or 1
``AUTO_RESEED``           reseed after  0           0 or 1
                          a skip
``STEER0``, ``STEER1``    steering      0           any (weights scale as 1 / c for
                                                    a vector scaled by c, section 6)
========================  ============  ==========  =================================

A ``LOAD_MIN`` of 0 together with a zero trace gives ``s = 0``, and the first
update then floors ``s1`` at 2^16.

9. Clocks, resets and crossings
===============================

9.1 Clocks
----------

``clk_core`` clocks everything except the APB register file, including both
ports of all five SRAMs. ``pclk`` clocks the APB slave, the shadow
registers, the status mirrors and ``irq``. The clocks are asynchronous. Both
are free-running.

The clock periods of the two grades are given in the following table.

============  ==============  ===============  ==========
Clock         1.1 GHz grade   1.25 GHz grade   Scan shift
============  ==============  ===============  ==========
``clk_core``  0.909 ns        0.800 ns         10 ns
``pclk``      4.000 ns        4.000 ns         10 ns
============  ==============  ===============  ==========

A ``pclk`` cycle is 4.4 ``clk_core`` cycles at 1.1 GHz and exactly 5 at
1.25 GHz. At 1.25 GHz the phase of one clock against the other therefore
stays the same for the whole of a simulation, so verification at 0.800 ns
must sweep it over one ``clk_core`` period.

Clock gates sit on each update lane, on the covariance MAC and on the weight
engine's registers. Each is enabled for its job plus the pipeline drain, and
is forced open while its domain's reset is asserted.

Each SRAM clock pin has a gate of its own in the SRAM wrapper: ``rclk`` runs
only in cycles with ``ren`` high and ``wclk`` only in cycles with ``wen``
high. Section 10 gives the reasons why this changes no output. The window
read port reads through ``ren`` like any other reader, so a window read
completes whether samples arrive or not.

Synthesis replaces the enable multiplexers of the registers of the
scheduler, the crossings, the ingress, the covariance accumulator and the
beam unit by clock gates, each serving the 8 to 12 registers of one enable.
A register behind such a gate loads exactly what its enable selected before,
so these gates change no register value either. Every gate is a kit
integrated clock gate, and ``scan_en`` opens it in scan shift.

9.2 Resets
----------

``rst_core_n`` and ``presetn`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer of its own domain, and every other flop
uses the synchronized reset synchronously. Assertion therefore needs a running
clock.

The minimum reset lengths are given in the following table. Each covers its
own synchronizer and one cycle of clock-gate latency (3 own cycles), the
other domain's view of the reset through its synchronizer, and the longest
handshake that must end, a window read of at most 6 ``pclk`` plus 11
``clk_core`` cycles (section 9.3). The last two columns add these terms up
in cycles of the reset's own clock at each grade.

=================  ==========================  ========================  ========================
Reset              Minimum length              Sum at 1.1 GHz            Sum at 1.25 GHz
=================  ==========================  ========================  ========================
``rst_core_n``     64 ``clk_core`` cycles      3 + 13.2 + 37.4 = 53.6    3 + 15 + 41 = 59
``presetn``        16 ``pclk`` cycles          3 + 1.8 + 8.5 = 13.3      3 + 1.6 + 8.2 = 12.8
=================  ==========================  ========================  ========================

For ``rst_core_n`` the ``pclk`` side needs 3 ``pclk`` cycles to see the
reset, which are 13.2 ``clk_core`` cycles at 1.1 GHz and 15 at 1.25 GHz,
and the window read needs 37.4 and 41. For ``presetn`` the core needs 8
``clk_core`` cycles to see the reset (7.3 ns and 6.4 ns), and the window
read needs 8.5 and 8.2 ``pclk`` cycles. Both minimum lengths therefore hold
at both grades, and at 1.25 GHz ``rst_core_n`` keeps 5 cycles in hand.

A reset of ``clk_core`` alone resets the whole core: the inverse becomes
invalid, the weights invalid, the covariance windows, counters, flags and
trace are cleared, and the active configuration returns to its reset values.
While it lasts, no beat is accepted and ``m_axis_tvalid`` is low. The
``pclk`` side sees the core in reset, ends any transfer that waits for the
core at once with ``PSLVERR``, drops a pending commit or command, and shows
the core's reset values in the status mirrors. Shadow registers keep their
values, so software commits again after a core reset.

A reset of ``pclk`` alone resets the shadow registers, the status mirrors,
``IRQ_MASK`` and ``irq``. While it lasts ``apb_pready`` is low. The core keeps
running with its active configuration. ``presetn`` reaches the ``pclk`` flops
through a reset synchronizer, so it acts at the third rising ``pclk`` edge
after the pin falls. A commit or command whose request has not risen when
the synchronized reset acts is dropped, and no request rises after it. A
request that has risen is held for at least one ``pclk`` cycle (4.0 ns),
longer than two ``clk_core`` cycles at either grade (1.82 ns and 1.60 ns),
so ``clk_core`` always sees it. It is taken whole, because the commit and
command payloads are held in registers that no reset clears, and
``clk_core`` copies them within three of its cycles of seeing the request.

The registers that hold data across a handshake (the commit and command
payloads, the window word and the status sample) have no reset. A word
acknowledged before a reset of its source keeps the value that was read.

The outcome of a reset during a transfer between the clocks follows from the
edges at which each side acts. A transfer is decoded at the rising ``pclk``
edge S that ends its setup phase, from the state of the ``pclk`` side before
that edge, and a transfer with w wait states raises ``apb_pready`` at S + w.
``presetn`` acts at edge P, the third rising ``pclk`` edge after its pin
falls. A pin that falls at the falling edge o cycles after the start of the
setup phase gives P = S + o + 2. ``rst_core_n`` acts on the core at the third
rising ``clk_core`` edge after its pin falls. The ``pclk`` side sees it at
edge R, the third rising ``pclk`` edge after the second rising ``clk_core``
edge after the pin falls. Where a ``pclk`` edge falls at the same instant as
that ``clk_core`` edge, R can also be one cycle earlier. From R on,
``CORE_RESET`` reads 1 and the mirrors read their reset values, until the
first status word sampled after the core's release lands.

Under ``rst_core_n`` alone, a write to ``COMMIT`` or ``CONTROL`` and a
``WIN_I`` read end with ``PSLVERR`` when R is earlier than S, and a write
completes at once otherwise. No commit or command in flight acts after the
release. One that the core took before its reset acted is cleared by that
reset, and any other is dropped by the ``pclk`` side at R + 1, at most 4
``pclk`` plus 2 ``clk_core`` cycles after the pin falls (17.8 ns at 1.1 GHz
and 17.6 ns at 1.25 GHz), while the core's synchronizers stay in reset until
the release. A mirror read shows the reset values when R is earlier than S.
A status word in flight can land only before R, so no word sampled before
the reset is shown from R on.

Under ``presetn`` alone, a write whose setup phase ends at P or later is held
through the reset. So is a write that waits for its busy channel when P
comes. It is decoded again after the release, with the register state after
the reset. The synchronized reset releases at the second rising
``pclk`` edge after the pin rises, and the register file then settles for 6
cycles and decodes a held access at the seventh edge after the release. An
access set up at the pin's release therefore completes after 8 wait states.
A held write carries the register state after the reset. A commit then sends
the reset values of the shadows, and a command sends the ``CONTROL`` data
still on the bus. A ``WIN_I`` read completes with its word if
``apb_pready`` rises before P. The word returns through a synchronizer after
the request has risen at S + 1, so ``apb_pready`` rises at S + 5 or later and
a reset at any offset up to 3 meets the read. The reset clears the wait and
the request of such a read, and the access, still selected, is decoded again
after the release as a new read of word 0, the reset value of ``WIN_ADDR``.
After ``presetn``, ``WIN_Q`` and ``WIN_SEQ`` read 0 until a read completes.

The core drops its status request within three of its cycles of seeing
``presetn`` and samples no word until it sees the release. It then samples a
word at its third rising edge after the synchronized release, and the word
lands at the third rising ``pclk`` edge after that release, before any held
access is decoded. The word makes that edge because three ``clk_core``
cycles (2.7 ns and 2.4 ns) are shorter than one ``pclk`` cycle. The first
read after ``presetn`` therefore shows a word sampled after the release,
which counts every beat accepted before the pin rose, and no word sampled
before the reset reaches the mirrors.

When both pins fall at the same falling ``pclk`` edge, the second rising
``clk_core`` edge after it comes within 1.82 ns at 1.1 GHz and 1.60 ns at
1.25 GHz, before the next rising ``pclk`` edge 2.0 ns later, so R and P are
the same edge. There the ``pclk`` reset takes precedence, and a transfer in
progress is held and not ended with ``PSLVERR``. At their minimum lengths
``rst_core_n`` is released 58.2 ns after the pins fall at 1.1 GHz and 51.2
ns after at 1.25 GHz, and ``presetn`` 64 ns after, so the core runs and its
first status word has landed when a held transfer is decoded, and the
transfer completes without error. Nothing written before the resets acts
after them, but a held write sends its payload to the fresh core. A commit
of the shadows' reset values changes nothing there, while a command acts at
the first tick. A held ``WIN_I`` read returns sequence number 0 with
undefined data, because the fresh core has closed no window. The first read
after the resets shows the mirrors of the running fresh core with
``CORE_RESET`` at 0.

The outcomes for each channel are summarized in the following table, with
the offset o of the pin's fall as defined above.

=============  ================  ===========================================
Channel        Reset             Outcome
=============  ================  ===========================================
commit         ``rst_core_n``    ``PSLVERR`` if R is earlier than S, else
                                 the write completes at once. Nothing acts
                                 after the release
command        ``rst_core_n``    as for a commit
commit         ``presetn``       o = -2 or earlier, held, and the reset
                                 values are committed. o = -1, completes,
                                 dropped. o = 0 or later, completes, taken
                                 whole. A write that waits for its busy
                                 channel at P, held, and the reset values
                                 are committed
command        ``presetn``       o = -2 or earlier, held, and taken with the
                                 data on the bus. o = -1, completes,
                                 dropped. o = 0 or later, completes, taken.
                                 A write that waits for its busy channel at
                                 P, held, and taken with the data on the bus
commit         both              o = -2 or earlier, held, completes, and the
                                 reset values are committed. o = -1 or
                                 later, completes at once. Nothing acts
                                 after the release
command        both              o = -2 or earlier, held, completes, and
                                 acts at the first tick. o = -1 or later,
                                 completes at once, lost
status         ``rst_core_n``    a read shows the reset values if R is
                                 earlier than S, and no word from before the
                                 reset from R on
status         ``presetn``       a read set up at the release waits 8
                                 cycles and counts every beat accepted
                                 before the pin rose
status         both              the first read after the release shows the
                                 fresh core with ``CORE_RESET`` at 0
window read    ``rst_core_n``    ``PSLVERR`` with data 0, unless the word
                                 was acknowledged first
window read    ``presetn``       the word if ``apb_pready`` rises before P,
                                 which never happens for o up to 3, else
                                 held, and word 0 after the release
window read    both              as under ``presetn``, but a held read
                                 returns sequence number 0
=============  ================  ===========================================

9.3 Crossings
-------------

Every transfer between the domains uses a four-phase request and acknowledge
handshake through two-flop synchronizers. The source holds multi-bit data
stable from request to acknowledge, so it crosses as qualified data. No
multi-bit value passes through a synchronizer.

=============  ===================  ============================================
Channel        Direction            Content
=============  ===================  ============================================
commit         ``pclk`` to core     shadow configuration and steering vectors
command        ``pclk`` to core     enable, reseed, clear and ``AUTO_RESEED``
status         core to ``pclk``     counters, flags, trace, update cycles, tick
                                    indexes and the active ``AUTO_RESEED``,
                                    sampled continuously
window read    ``pclk`` to core     one window word with its sequence number
               and back
=============  ===================  ============================================

Each request and acknowledge passes a two-flop synchronizer, and the
receiving side acts on a change at the third rising edge of its clock after
the change at the latest. The bounds that follow are given in the following
table at both grades. A handshake counts from a request to the earliest next
request on the same channel.

========================================  ============================  =======  ========
Bound                                     Cycles                        1.1 GHz  1.25 GHz
========================================  ============================  =======  ========
Commit or command payload in the core     3 ``clk_core``                2.7 ns   2.4 ns
Status word landed after its sample       3 ``pclk``                    12.0 ns  12.0 ns
Window word captured in the core          8 ``clk_core``                7.3 ns   6.4 ns
Commit, command or status handshake       6 ``pclk`` + 6 ``clk_core``   29.5 ns  28.8 ns
Window read handshake                     6 ``pclk`` + 11 ``clk_core``  34.0 ns  32.8 ns
Age of a status mirror                    9 ``pclk`` + 6 ``clk_core``   41.5 ns  40.8 ns
========================================  ============================  =======  ========

The status channel runs continuously, and a mirror shows a word until the
next one lands, one handshake and one landing after its sample at most. A
mirror is therefore at most 20 ``pclk`` cycles old at either grade. After
the release of either reset the channel starts again from idle, so the
first status transfer after a release has a fixed place relative to that
release, as section 9.2 states for ``presetn``.

10. Memories
============

The five SRAMs are the ASAP7 platform's register-file abstracts. Each has one
read and one write port, both on ``clk_core``. Read data is registered in the
macro and arrives 0.218 ns after the clock (typical view only). Every SRAM
output is registered before any logic, and every SRAM input comes from a
register placed beside its pins.

================================  ==================  ======================================
Instance                          Macro               Contents
================================  ==================  ======================================
``u_cov_mem0``, ``u_cov_mem1``    fakeregfile_64x64   covariance windows (ping-pong), word
                                                      ``8 i + j``, I in bits 31:0, Q in 63:32
``u_inv_mem0``, ``u_inv_mem1``    fakeregfile_32x46   inverse, bank ``b`` holds columns
                                                      ``4b`` to ``4b + 3``, word
                                                      ``4 i + (j mod 4)``, I in bits 17:0,
                                                      Q in 35:18, bits 45:36 masked
``u_wgt_mem``                     fakeregfile_32x46   weights, word ``{half, beam, antenna}``,
                                                      I in bits 17:0, Q in 35:18, the beam's
                                                      exponent in 40:36, 0 in 45:41
================================  ==================  ======================================

A write stores ``wdata`` where ``wmask`` is 1 and keeps the old bit where it is
0. A read with ``ren`` low leaves the output unknown.

The clock gates of section 9.1 stop ``rclk`` and ``wclk`` in idle cycles.
The function stays that of free-running clocks, for the reasons listed in
the following table.

+------------------------------+--------------------------------------------------+
| Case                         | Behaviour                                        |
+==============================+==================================================+
| ``wclk`` edge with ``wen``   | The macro writes nothing, so removing the edge   |
| low                          | changes no word.                                 |
+------------------------------+--------------------------------------------------+
| ``rclk`` edge with ``ren``   | The macro would make ``rdata`` unknown. With the |
| low                          | gate no such edge occurs, and ``rdata`` holds    |
|                              | the last word read, one of the values that the   |
|                              | unknown allowed.                                 |
+------------------------------+--------------------------------------------------+
| ``rdata`` while ``rclk`` is  | No reader uses it. Every reader captures         |
| stopped                      | ``rdata`` only in the cycle after its read,      |
|                              | qualified by ``ren`` delayed one cycle           |
|                              | (``bank0_loaded``, ``bank1_loaded``,             |
|                              | ``read0_valid_q``, ``read1_valid_q`` and the     |
|                              | beam unit's ``data_valid``).                     |
+------------------------------+--------------------------------------------------+
| Window read over APB with    | The read raises ``ren`` of the idle covariance   |
| the stream stopped           | bank for one cycle, which opens that bank's      |
|                              | ``rclk`` gate, and the word is captured in the   |
|                              | next cycle as in normal operation.               |
+------------------------------+--------------------------------------------------+
| Scan shift                   | ``scan_en`` opens both gates, so the macros see  |
|                              | the same clock as in release 1.2.                |
+------------------------------+--------------------------------------------------+

The same applies to each of the five SRAMs (``u_cov_mem0``, ``u_cov_mem1``,
``u_inv_mem0``, ``u_inv_mem1`` and ``u_wgt_mem``). The read port of
``u_wgt_mem`` is active in 97% of the workload's cycles and its gate saves
little (0.08 mW by the estimate of release 1.2), but it is gated as well,
because the estimate is still above the gate's own power.

11. Schedule
============

11.1 Lanes
----------

The update engine has two complex MAC lanes and one shared reciprocal. Each
lane multiplies 24-bit by 24-bit complex operands in two pipeline stages and
closes its 48-bit accumulator in one cycle. The first stage multiplies the
first operand by each 6-bit piece of the second, and the second stage adds
the shifted pieces. An operation issued in cycle t is in the lane's sum
register from cycle t + 4 and in its round register from cycle t + 6. The
reciprocal returns its result 15 cycles after its request. A read of the
inverse requested in cycle t reaches the lanes in cycle t + 3, through the
read address register, the SRAM and the read data register.

The update and the weight job each have a sequencer that counts cycles from
its start, and sections 11.2 to 11.4 derive every length from their
constants (``A_FIRST`` to ``UPDATE_DONE`` and ``RESEED_DONE`` of the update,
``U_FIRST`` to ``JOB_DONE`` of the weight job). The schedule does not depend
on the data, except that an update whose ``d`` is below 2^11 ends at the
skip. Every length is therefore exact, not only a bound. A cycle count
between two events is the difference of their cycle numbers.

One lane would need about 180 cycles for an update and as many for a weight
job, which do not fit one tick period together. A third lane adds nothing,
because two 1R1W banks deliver two elements a cycle.

11.2 Update
-----------

An update starts in the cycle after its tick, which is cycle 0 of the
update. Its phases are given in the following table, with the first and last
cycle of each and the constants that place them. Phase B starts in cycle
37, because its last operation (cycle 40) is the first that can read row 7
of ``k``.

=====  ===========================================  ==========  ======  ========================================
Phase  Work                                         Cycles      Length  Constants
=====  ===========================================  ==========  ======  ========================================
Read   ``M``, 32 words of each bank                 0 to 31     32      reads while the count is below 32
A      ``k = M' x``, 32 operations a lane from      3 to 39     37      ``A_FIRST`` = 3,
       cycle 3, row r of ``k`` complete in cycle                        ``K_SUM_FIRST`` = ``A_FIRST`` + 7
       11 + 4r
B      ``alpha = x^H k``, 4 operations a lane from  37 to 45    9       ``B_FIRST`` = 37,
       cycle 37, ``alpha`` in 44 and ``d`` in 45                        ``ALPHA_SUM`` = ``B_FIRST`` + 7
C      reciprocal of ``d``, requested in cycle 46,  46 to 60    15      ``D_READY`` = ``ALPHA_SUM`` + 2
       or the skip in cycle 46
D      ``g = y k``, 4 operations a lane from        61 to 70    10      ``G_FIRST`` = ``D_READY`` + 15,
       cycle 61, captured in 67 to 70                                   ``G_CAPTURE`` = ``G_FIRST`` + 6
E      32 slots of ``N``, issued in 68 to 99,       68 to 106   39      ``E_FIRST`` = ``G_CAPTURE`` + 1,
       read in 70 to 101, written in 75 to 106                          ``E_WRITE`` = ``E_FIRST`` + 6
Done   ``p`` from the written words, ``done``       107         1       ``UPDATE_DONE`` = ``E_WRITE`` + 33
=====  ===========================================  ==========  ======  ========================================

The last write into the inverse is in cycle 106, which is 107 cycles after
the tick, and ``UPDATE_CYC`` reads 107 after any update. The update asserts
``done`` in cycle 107, 107 cycles after its start and 108 after the tick. A
skipped update asserts ``done`` in cycle 46, 47 cycles after the tick, and
writes nothing. A reseed writes the 32 words of each bank in cycles 1 to 32
and asserts ``done`` in cycle 32 (``RESEED_DONE``), 33 cycles after the
tick.

11.3 Weight job
---------------

A weight job starts in the cycle in which the reseed or update of its slot
asserts ``done``, a skipped update included. That cycle is cycle 0 of the
job. A slot with a job always reseeds, updates or skips, because the job
needs adaptation enabled and a valid inverse (section 3.3). The phases of
the job are given in the following table in the same form.

=====  ===========================================  ==========  ======  ========================================
Phase  Work                                         Cycles      Length  Constants
=====  ===========================================  ==========  ======  ========================================
Read   ``M`` twice, once for each beam              0 to 63     64      reads while the count is below 64
U      ``u = M' a``, 64 operations a lane from      3 to 71     69      ``U_FIRST`` = 3,
       cycle 3, row r of ``u`` complete in cycle                        ``U_SUM_FIRST`` = ``U_FIRST`` + 7
       11 + 4r
Q      ``q``, 4 operations a lane for each beam     67 to 79    13      ``Q_FIRST`` = ``U_FIRST`` + 64,
       from cycle 67, ``q`` in 75 and 79                                ``Q_SUM`` = ``Q_FIRST`` + 7
Y      reciprocal of each ``q``, requested in 76    76 to 95    20      ``Q_READY`` = ``Q_SUM`` + 2,
       and 80, ``y`` taken in 91 and 95                                 ``Y_READY`` = ``Q_READY`` + 15
W      ``w = u y``, 16 operations on lane 0 from    92 to 114   23      ``W_FIRST`` = ``Y_READY`` + 1,
       cycle 92, written in 99 to 114                                   ``W_WRITE`` = ``W_FIRST`` + 6
Done   ``done`` with the last weight write          114         1       ``JOB_DONE`` = ``W_WRITE`` + 16
=====  ===========================================  ==========  ======  ========================================

The job asserts ``done`` in cycle 114, 114 cycles after its start, in the
cycle of its last weight write.

11.4 Slot
---------

The end of each kind of slot, counted in cycles after its tick, is given in
the following table.

======================  ==============================================================
Slot                    End
======================  ==============================================================
Update and weight job   last inverse write 107, update ``done`` and job start 108,
                        job ``done`` and last weight write 222
Update alone            last inverse write 107, ``done`` 108
Skip and weight job     skip 47, job ``done`` 161
Reseed and weight job   reseed ``done`` 33, job ``done`` 147
======================  ==============================================================

The counters, flags, trace and ``INV_VALID`` that a slot changes take their
new values between its tick and the end of the slot in the table above, in
no stated order. A mirror read in between can show either value.

At D = 16 and one beat every 16 cycles, ticks are 256 cycles apart, so the
longest slot ends 34 cycles before the next tick. Its weights swap in at
an edge 16 samples or more after the tick, which is 256 cycles or more
after it, so the job has written both beams before the swap. Update cycles
times lanes, the measure of the lanes' load, is 107 x 2 = 214 against a
limit of 256.

11.5 Beam path
--------------

The beam MAC reads one weight per cycle from the active half and multiplies
it with the held sample, beam 0 in the first eight cycles and beam 1 in the
next eight. The sample passes one pipeline register on its way east. The
output leaves 25 cycles after the input beat, against the 28-cycle limit.

12. Floorplan and clocking
==========================

12.1 Outline
------------

The outline is a 3:2 rectangle, long side east-west, sized at 54%
utilization of the projected final area (standard cells, taps, clock tree and
repair buffers, and 774 um2 of macros). At 50,000 cells this gives about
146 um by 98 um. The outline is fixed at RTL freeze from the first routed
layout, at 179.82 um by 119.88 um.

12.2 Regions
------------

The regions follow the data flow from west to east, as the following table
shows.

=============  ===============================================================
Region         Contents
=============  ===============================================================
West third     ingress registers beside the sample pins, snapshot register,
               covariance MAC, ``u_cov_mem0`` and ``u_cov_mem1`` in the
               north-west corner with pins facing east
Centre         ``u_inv_mem0`` (mirrored, pins facing east) and ``u_inv_mem1``
               (pins facing west) facing each other across the lanes, the
               reciprocal and the sequencers between them
East third     ``u_wgt_mem`` at the height of the inverse banks, beam MAC in
               bit slices, output registers beside the beam pins
North band     APB register file and the ``pclk`` crossings under the APB and
               scan pins
=============  ===============================================================

The snapshot is copied once per tick into one register near the covariance
MAC and one near the lanes. The registers of the lanes, of the inverse read
and write-back paths and of the beam MAC are placed in bit-order columns
aligned to the inverse SRAM data pins.

12.3 Clock and power
--------------------

The ``clk_core`` tree is rooted at the south midpoint and balances the ten
SRAM clock pins and the registers, behind a gate or not, within 350 ps
insertion delay and 80 ps skew at every corner. The design target is 300 ps
of insertion and about 30 ps of skew at SS, and no more at FF, which the
budget at 0.800 ns takes (timing constraints, section 3). A gate is a branch
point of the tree, not a sink. The ``pclk`` tree is local to the north band.
Signals use M1 to M7. Power straps use M8 and M9 only, cross every macro M4
power stripe, and reach the rails and macro pins through multi-cut via
stacks. Static drop is at most 2% per
rail with each SRAM at its Liberty power plus 2 mW.

12.4 Grades
-----------

One layout, one GDS and one abstract serve both grades. The targets that
differ between the grades are given in the following table, and the
timing constraints give the clock uncertainty, derates and port budgets,
which are the same in ps for both.

===========================  =====================  =====================
Target                       1.1 GHz grade          1.25 GHz grade
===========================  =====================  =====================
``clk_core`` period at SS    0.909 ns               0.800 ns
Power at the workload        40.0 mW at most        45.0 mW at most
===========================  =====================  =====================

The targets that both grades share are given in the following table.

===========================  ==================================================
Target                       Both grades
===========================  ==================================================
Slow corner                  SS, 0.63 V, 100 C, setup met
Hold                         met at SS and FF
``pclk`` and shift periods   4.0 ns and 10 ns
``clk_core`` tree            insertion at most 350 ps, skew at most 80 ps, at
                             every corner
Sample spacing               16 cycles
Latency                      25 cycles, constant
Update cycles x lanes        256 at most (section 11.4)
Slot at D = 16               within 256 cycles (section 11.4)
Die                          179.82 um by 119.88 um
Pins                         the 429 pins of release 1.1
Macros                       the five SRAMs of section 10
Layers                       signals M1 to M7, power M8 and M9
Bit slices                   every scripted register within 1 um of its
                             planned site in the routed layout
Scan                         eight chains (section 14)
SLVT cells                   28% of the cells at most
Cells                        100,000 at most
Static drop                  2% per rail at most, each SRAM at its Liberty
                             power plus 2 mW
===========================  ==================================================

13. Design for change
=====================

13.1 Kept nets
--------------

From release 1.5 the block is built so that a later change of function can
be made in the metal layers alone. Synthesis merges and renames
combinational logic, so a net that such a change must tap can vanish from
the netlist. Synthesis therefore keeps the nets of ``flow/kept_nets.txt`` by
name with a do-not-touch, with no change of the RTL, and stops if a name
matches no net. Timing repair in placement can fold an inverter pair in the
same way, so the layout holds the same nets do-not-touch from global
placement to the end of detailed placement (``flow/kept_nets.tcl``). It
releases them before the clock tree is built, because clock gates and
buffers of the later stages must still connect to them. A change of the register map needs the APB decode, a change
of a flag needs its set term and the clear, and a new status bit needs the
two selects of the status channel. The nets are given in the following
table.

=====================  =====================================  ==================================
Group                  Net                                    Why a change needs it
=====================  =====================================  ==================================
APB decode             ``apb_paddr[11:2]``                    word address, for the address
                                                              compare of a new register
APB decode             ``u_apb_regs.write_ok``                write strobe, the write enable of
                                                              a new register bit
APB decode             ``u_apb_regs.read_value[31:0]``        read value, which takes in a new
                                                              readable bit
Flag set term          ``u_ingress.drop``                     event of ``BEAT_DROPPED``
Flag set term          ``u_sched.skipped``                    event of ``UPDATE_SKIPPED``
Flag set term          ``u_sched.u_weight_ctrl.q_ready_now``  events of ``BEAM0_QNONPOS`` and
                                                              ``BEAM1_QNONPOS``, whose set terms
                                                              have no name of their own, so
                                                              their named inputs are kept
Flag set term          ``u_sched.u_weight_ctrl.q_beam``       as above
Flag set term          ``u_sched.u_weight_ctrl.late_now``     a late edge, the event that
                                                              ``LATE_SWAPS`` counts
Core clear             ``clear_pulse``                        ``CLEAR`` in the cycle it takes
                                                              effect, which clears ``DROPS`` and
                                                              ``BEAT_DROPPED``
Core clear             ``u_sched.clear_q``                    ``CLEAR`` one cycle later, which
                                                              clears the other counters and
                                                              flags
Status channel         ``u_cdc.status_send_c``                load of the held status word on
                                                              the ``clk_core`` side, so that a
                                                              new bit crosses with the others
Status channel         ``u_cdc.status_arrive_p``              load of the status mirror on the
                                                              ``pclk`` side
=====================  =====================================  ==================================

The word address needs no keeping. A net equal to a port takes the port's
name, so the word address is the port ``apb_paddr[11:2]`` itself.

The cost of keeping the nets is given in the following table, from
synthesis of the flat build at a ``clk_core`` period of 800 ps without and
with the list. The slack is the estimate of synthesis.

=============================  ==============  ==============
Figure                         Without         With
=============================  ==============  ==============
Cells                          57,483          57,755
Area (um2)                     9,328.0         9,358.5
Setup slack, estimated (ps)    +2              +3
=============================  ==============  ==============

13.2 Spare cells
----------------

From release 1.5 the layout also holds clusters of spare cells, named
``spare_*``, which the layout flow places after the floorplan and before
global placement. Every input of a spare is tied low and every output is
open, so the spares change no function. They are fixed, are left alone by
repair and belong to no scan chain. ``doc/floorplan.rst`` (section 13) gives
the cells of a cluster, their sites, the rules that their placement must
meet and their area.

14. Test
========

Full scan uses eight chains (``scan_in[7:0]``, ``scan_out[7:0]``). Each
chain holds flops of one clock, and the ``pclk`` flops form their own chain.
Clock gates take ``scan_en`` as their test enable. ASAP7 scan flops have only
an inverted output, so every chain inverts at each flop.

15. Revision history
====================

The releases of the block are listed in the following table. Release 1.0
reads ``CONTROL`` bit 3 and ``STATUS`` bit 11 as 0, and ``ID`` is the same
in every release (interface document, section 4.8).

=======  ===============================================================
Release  Change
=======  ===============================================================
1.0      first release
1.0.1    same layout as 1.0, no change of function
1.1      ``AUTO_RESEED`` added (section 5.5) by an ECO (ECO 1) on the
         layout of 1.0.1
1.2      ECO 1 folded into the sources and the block rebuilt from RTL on
         the same floorplan, no change of function
1.3      clock gates ahead of the SRAM clock pins and in place of the
         enable multiplexers of seldom-loaded registers (section 9.1), no
         change of function
1.4      1.25 GHz grade (section 12.4), one layout for both grades on the
         same die and pins, the lane multiplier and the reciprocal's
         Newton steps taking 6-bit pieces, no change of function
1.4.1    same layout as 1.4, released again with the 1.25 GHz grade
         signed off, no change of function
1.5      spare cells in the layout and nets kept by name in synthesis
         (section 13), no change of function
2.0      weights with an exponent for each beam in place of saturated
         Q2.16 weights (sections 6 and 7), and rounding half to even of
         the reciprocal's normalisation, the forgetting term and the
         reseed load (sections 5.2 to 5.4)
=======  ===============================================================
