..  ==========================================================================
..  model.rst    Reference model and its checks
..  ==========================================================================

==================================
Libourne-BF reference model
==================================

1. Model
========

The reference model in ``model/lbf_model.py`` computes every result of the
block bit for bit from the accepted sample stream and the register accesses.
It follows sections 2 to 8 of the specification in plain Python integer
arithmetic. Each accepted sample passes the per-sample steps of section 3.2,
and each tick runs the slot of section 3.3. Register accesses happen between
beats, with the stream stopped, and a commit or command takes effect at the
next tick.

The model has no notion of cycles. It knows the 16-cycle acceptance rule for
beats and nothing else about time, because every result of the block depends
on the sample stream and the commands alone. Resets are not modelled, since
every case starts from reset. ``UPDATE_CYC`` is an implementation figure and
is compared only while it must read 0.

The model covers the registers of the interface document, section 4. These
are the counters, ``TRACE``, ``COMMIT_TICK``, ``COMMAND_TICK``, the
``STATUS`` mirror bits and sticky flags, the shadow registers with their
readback, the clamping of section 8.2, the window readback and the transfers
that end with ``PSLVERR``. ``irq`` is not modelled.

2. Rules beyond the specification
=================================

The model applies the rules of the following table where the specification
leaves a choice open. The testbench cases depend on them.

======================================  =======================================
Situation                               Rule of the model
======================================  =======================================
Edge with no swap pending               not a late edge, ``LATE_SWAPS`` keeps
                                        its value
Newly committed N not above the open    the window closes on its next snapshot
window's count
Write to bits outside a register's      ignored, the bits read 0
fields
Clamped ``DECIM_M1`` or ``FORGET_M``    ``CONFIG`` reads back the written
                                        value, the clamp acts in the core
Two commands before one tick            both take effect in order
``COMMIT_BUSY``, ``COMMAND_BUSY``       1 until the write's handshake has
                                        ended, which can be after the tick
                                        at which it takes effect. The model
                                        reads them as unknown until the
                                        stream resumes
``SKIPS`` and ``UPDATE_SKIPPED``        only for ``d < 2^11``, not for an
                                        invalid inverse or disabled adaptation
``UPDATE_CYC`` before any update        0
Address decode                          bits 11:2 in full, no aliases
Saturated Q part of ``N_ij``, i < j     limited to +-(2^17 - 1), so that its
                                        mirror fits 18 bits
======================================  =======================================

3. Running the model
====================

The model needs Python 3.11 and pytest. The commands are listed in the
following table. They run on one core.

======================================  =====================================
Command                                 Result
======================================  =====================================
``python3 -m pytest -q model/tests``    all checks, about 15 s
``python3 model/gen_cases.py``          rewrites ``tests/cases``, 5 s
``python3 model/long_run.py``           field ranges over 10^6 updates,
                                        105 s
``python3 model/null_depth.py``         null depth and stability by seed,
                                        about 2 minutes
======================================  =====================================

The cases and their file format are described in ``tests/cases/README.rst``.

4. Checks
=========

The checks in ``model/tests`` are listed in the following table.

=========================  ==================================================
File                       Checks
=========================  ==================================================
``test_arithmetic.py``     ``rne`` ties to even, ``sat``, the seed table,
                           reciprocal error below 2^-15, headroom
``test_inverse.py``        20,000 updates at m = 4 and at m = 10 with the
                           inverse exactly Hermitian after every update and
                           the null depth under its bound, field ranges over
                           20,000 updates of mixed input
``test_silent.py``         positive definite inverse through 400 silent
                           updates at m = 4, null depth after the silence
``test_reseed.py``         load from ``LOAD_MIN`` before the first window,
                           load 0 after an all-zero window, reseed on a
                           window-closing tick with the previous trace
``test_cases.py``          committed cases equal a fresh generation, file
                           format
=========================  ==================================================

The scene of the null-depth checks is a uniform linear array with
half-wavelength spacing. A desired QPSK source at 10 degrees has amplitude
0.05, a QPSK interferer at -35 degrees has amplitude 0.5, and complex
Gaussian noise has a deviation of 0.02 on each part. The interferer is thus
20 dB above the desired source and 25 dB above the noise (INR). The null
depth is ``|w^H a(-35)|`` relative to ``|w^H a(10)|`` for the weights of
beam 0, counted from the 200th update after the reseed.

4.1 Null depth
--------------

``python3 model/null_depth.py`` gave the worst null depths of the following
table over 20,000 updates for seeds 1 to 5, with the diagonal leakage and the
floor of 2^16 of specification section 5.3.

=====  ====  ================  ===================  ==============
INR    m     Seeds that skip   Worst null (seeds)   Bound in test
=====  ====  ================  ===================  ==============
25 dB  4     none              -22.9 to -24.8 dB    -21 dB
25 dB  10    none              -34.2 to -36.4 dB    -33 dB
31 dB  4     none              -22.4 to -24.0 dB    -21 dB
31 dB  10    none              -30.3 to -34.3 dB    \-
=====  ====  ================  ===================  ==============

Without the leakage (18-bit mantissas rounded as in step 8 alone) the
inverse lost positive definiteness at 31 dB INR in 5 of 5 seeds at m = 4,
after 107 to 211 updates, and in 4 of 5 at m = 10. The interferer's
eigenvalue of ``M`` is then only about 10 LSB, so rounding drives it below
zero. That result is why the leakage was added.

4.2 Silent period
-----------------

After 600 updates of the scene, 400 silent updates at m = 4 leave the
inverse positive definite and ``s`` at its floor of 2^16. When the scene
returns, every one of seeds 1 to 10 stayed positive definite with no skip in
320 updates, and the null was under -21 dB from at most the 6th update on
(``python3 model/null_depth.py``, second table). With the earlier floor of
2^12 and no leakage, 5 of the 10 seeds lost positive definiteness after the
return and did not recover.

4.3 Field ranges
----------------

``python3 model/long_run.py`` ran 10^6 updates at m = 4 of a repeating
stimulus of six segments. These are the scene (3,000 updates), silence
(500), random full-scale samples (500), 0.5 on antenna 0 alone (500), a weak
scene 40 dB down (1,000) and a strong scene with the interferer at 0.9
(1,000). A skipped update would be followed by a reseed. The run printed the
following lines.

.. code-block:: text

   updates      1000000
   skips        0
   reseeds      0
   p            0 to 7
   s            65536 to 837000317 (2^36 - 1 = 68719476735)
   M parts      -93009 to 131071
   max |k|      589608 (24-bit limit 8388607)
   max |g|      558931 (24-bit limit 8388607)
   e            16 to 30
   max d        1578982196
   hermitian    every update
   time         99 s

The shift ``p`` stays within 0 to 16, ``s`` within 36 bits and every part of
``M`` within 18 bits. ``k`` and ``g`` use at most 21 of their 24 bits.

5. Checks that failed before the leakage
========================================

``test_null_depth_strong_interferer`` and
``test_null_depth_recovers_after_silence`` failed with the arithmetic as
first written (no leakage, floor 2^12). They pass with the current rules,
and that earlier arithmetic serves as their failing input.

6. Sensitivity of the checks
============================

Every check was run once against a copy of the model with one rule
deliberately changed, and failed. The broken copies are not kept. The rules
and the checks that caught them are listed in the following table.

===========================================  ================================
Broken rule                                  Failing checks
===========================================  ================================
``rne`` rounds ties up                       ``test_rne_*``
``sat`` upper limit one too high             ``test_sat_limits``
seed table entries one too high              ``test_seed_table``
one Newton step instead of two               ``test_reciprocal_accuracy``
headroom one too low                         ``test_headroom``
lower triangle rounded on its own            ``test_hermitian_and_null_depth``
                                             at m = 4 and 10,
                                             ``test_field_ranges``
outer product truncated instead of rounded   ``test_hermitian_and_null_depth``
                                             at m = 10
no floor on ``s``                            ``test_field_ranges``,
                                             ``test_silence_keeps_*``,
                                             ``test_zero_window_*``
no saturation of the I part in step 8        ``test_field_ranges``
window accumulated before the reseed         ``test_reseed_on_window_*``
``LOAD_MIN`` ignored                         ``test_reseed_before_first_*``
``k`` truncated instead of rounded           ``test_case_matches_model``
                                             (7 cases)
beam output truncated                        ``test_case_matches_model``
                                             (7 cases)
beat count in ``counts.hex`` changed         ``test_case_format``,
                                             ``test_case_matches_model``
extra case folder                            ``test_case_set``
floor of ``s`` back at 2^12, no leakage      ``test_null_depth_recovers_*``,
                                             ``test_null_depth_strong_*``
===========================================  ================================

Truncating ``k`` left the null depth inside its bounds, so only the case
comparison caught it.
