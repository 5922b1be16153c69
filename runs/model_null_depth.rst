..  ==========================================================================
..  model_null_depth.rst    Reference model runs that changed the update
..  ==========================================================================

=====================================
Run record: model null depth
=====================================

The first null-depth runs of the reference model (``python3
model/null_depth.py``, 20,000 updates, seeds 1 to 5) used the update exactly
as first specified: 18-bit mantissas, a scalar floor of 2^12 and no leakage.
The scene was a desired QPSK source at 10 degrees (0.05), a QPSK interferer
at -35 degrees (0.5) and Gaussian noise.

At 31 dB INR the inverse went indefinite in 5 of 5 seeds at m = 4 (first skip
after 107 to 211 updates) and in 4 of 5 at m = 10. The interferer's
eigenvalue of ``M`` is then about 10 LSB against a largest element of 2^16 to
2^17, so the rounding of step 8 drives it below zero. After a silent period
of 400 updates, 5 of 10 seeds went indefinite when the scene returned.

The update gained one LSB of diagonal leakage in step 8, a symmetric
saturation of the off-diagonal Q part (a Q part of -2^17 has no 18-bit
conjugate) and a scalar floor of 2^16. The same runs then gave the following
results.

=====================================  ==================  ==================
Check                                  Before              After
=====================================  ==================  ==================
31 dB INR, m = 4, seeds skipping       5 of 5              0 of 5
31 dB INR, m = 10, seeds skipping      4 of 5              0 of 5
25 dB INR, m = 4, worst null           -24.5 dB            -22.9 dB
Return from silence, seeds failing     5 of 10             0 of 10
``long_run.py``, 10^6 updates, skips   323                 0
=====================================  ==================  ==================

The leakage costs about 1.6 dB of worst null at 25 dB INR and m = 4. The
RTL followed the changed specification before its first integration, so no
hardware run used the old update.
