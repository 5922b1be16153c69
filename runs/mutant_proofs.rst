..  ==========================================================================
..  mutant_proofs.rst    Surviving mutants settled by proof and by test
..  ==========================================================================

=====================================
Run record: surviving mutants
=====================================

1. Survivors
============

The sign-off mutation check left mutants 16, 94 and 100 alive, and the test
plan (Libourne-BF testbench, section 4) argued that no stimulus at the ports
reaches them. Each mutant was rebuilt as a changed copy of its RTL file in
``build/formal``, with the changes of the following table.

========  =============================  ==========================================
Mutant    Line of the copy               Change
========  =============================  ==========================================
16        ``lbf_update_ctrl.sv:363``     default bank 0 read address 8, which is
                                         input A of the multiplexer of line 372
94        ``lbf_beam.sv:107``            ``data_valid <= 1'b1``
100       ``lbf_update_ctrl.sv:106``     ``skipped = 1'b0 & d_small``
========  =============================  ==========================================

A Yosys equivalence run on the elaborated unit (``equiv_make``,
``equiv_simple``, ``equiv_induct``) found the copy of mutant 16 equal to the
RTL with bit 3 of that multiplexer's input A set, and unequal to the RTL at
``read0_address[3]`` alone without it. That script is not kept.

2. Proofs
=========

Mutants 16 and 94 are proved by SymbiYosys on a miter of the unit and its
copy (``formal/update_miter.sv``, ``formal/beam_miter.sv``). Both copies get
the same inputs and power up in the same arbitrary state. The core reset is
held for the first 64 cycles, the minimum length of the specification, and
is free after that. Every output is compared in every cycle from the first,
with the one exception below. The invariant that closes the induction is
asserted with the outputs and proved with them. For ``lbf_update_ctrl`` it is
equality of every register, and for ``lbf_beam`` equality of each stage
register wherever the original's stage is valid.

Both are proofs at the unit boundary. Mutant 16 changes the bank 0 read
address only while its read enable is low, so that output is compared only
with the enable high. In ``lbf_sched`` the address reaches only
``inv0_raddr``, which is registered in the same cycle and through the same
grant as ``inv0_ren`` and drives only the ``raddr`` pin of ``u_inv_mem0``.
The register-file model reads ``raddr`` only with ``ren_in`` high, and
``read0_data_q`` takes read data only in the cycle after a read, so the
mantissas that the unit sees are the same in both blocks. The outputs of
``lbf_beam`` go only to the beam ports and to the read port of
``u_wgt_mem``. The model leaves the read data undefined after a cycle without
``ren``, so the miter gives each copy data of its own in those cycles. The
step from unit to block rests on this reading of the RTL and was not proved.
The proofs cover the RTL as the mutation check reads it, where ``scan_out``
is tied to 0, and not the netlist with its stitched chains.

``make prove-mutants`` and ``make skip-test`` on commit 7433968 gave the
results of the following table, run side by side on the shared machine.

========  =====================  ============  ===========================  =======  ============================
Mutant    Before                 Method        Engine                       Time     After
========  =====================  ============  ===========================  =======  ============================
16        argued (4.1)           k-induction,  smtbmc z3                    18 s     proved at the unit boundary
                                 depth 1
94        argued (4.1)           pdr           abc pdr on the OR of all     140 s    proved at the unit boundary
                                               assertions, traces by z3
100       argued (4.2)           testbench     Verilator 5.046              126 s    caught, 3 errors
                                 run
========  =====================  ============  ===========================  =======  ============================

.. code-block:: text

   mutant 16   lbf_update_ctrl.sv:363: read0_address = 5'd8;
     k-induction, depth 1, smtbmc z3, 18 s: PROVED
   mutant 94   lbf_beam.sv:107: data_valid       <= 1'b1;
     pdr, abc orpos; pdr, 140 s: PROVED
   MUTANT PROOFS PASSED

Several attempts at mutant 94 did not finish. The induction step of the same
miter in smtbmc with z3 ran for 10 to 25 minutes in each of four encodings
(incremental, non-incremental, unrolled, bit-vector state) without an
answer, and pdr on the separate assertions, with or without the invariant,
had not converged after about 5 minutes. Without the invariant, pdr on
mutant 16 had not converged after 5 minutes either.

3. Runs on bad inputs
=====================

``make prove-mutants-check`` runs the proofs on mutants 0 and 3, which the
testbench catches (a bit of a lane operand of ``lbf_update_ctrl`` and a bit
of a carry word of ``lbf_beam`` inverted). The second set judges the
outputs from the end of reset only, without the invariant, and starts from
zero so that BMC reaches a sample. The results are listed in the following
table.

========  ==============================  =======  ===========================================
Mutant    Run                             Time     Result
========  ==============================  =======  ===========================================
0         proof as for 16                 2 s      counterexample at step 0, outputs differ in
                                                   the power-up state
0         BMC, outputs after reset        189 s    counterexample at step 132, lane operand
3         proof as for 94                 1800 s   no answer within the budget, not proved
3         BMC, outputs after reset        81 s     counterexample at step 87, ``m_axis_tdata``
========  ==============================  =======  ===========================================

The proof of mutant 3 is from an earlier run of the same flow, on miters
that differed only in two comment lines. ``make skip-test-check`` ran the
skip test of section 4 on mutant 16, whose testbench run passed, and the
test reported the mutant as not caught.

4. Update skip
==============

The test plan (Libourne-BF testbench, section 4.2) holds that
``d = s1 + 256 alpha`` never falls below 2^11. That does not hold. ``formal/skip_search.py`` chooses each
update's snapshot after a reseed so that the smallest eigenvalue of ``M'``
against ``s1`` ends lowest. It tries 300 candidates (eigenvectors at several
amplitudes, perturbed eigenvectors and random snapshots) and then 300 small
changes of the best, which steer the rounding of step 8. At the reset
configuration (D = 16, m = 4, ``LOAD_MIN`` 0x10000, so ``s = 2^16``) seed 1
found 18 snapshots in 2 s, kept in ``formal/skip_snapshots.txt``. The
reference model gives the figures of the following table.

========  ==============================  ===============
Update    Smallest eigenvalue of M'       d of the update
          after the update (LSB)
========  ==============================  ===============
1         61.95                           135,536,896
6         11.36                           12,542,922
10        -0.21                           129,135
13        -13.21                          166,656
17        -59.96                          53,122
18        skipped                         -13,622
========  ==============================  ===============

Six full-scale snapshots bring the eigenvalue to 11 LSB. Snapshots with
peaks near 1,000 then lower it by 2 to 3.5 LSB an update, against the
leakage of one LSB, to -4.78 LSB after update 12, and the shift of update 13
doubles it. Full-scale snapshots along the negative direction then make it
grow until the skip.

``formal/skip_test.py`` writes the snapshots as a case, with the reseed at
the first tick, one snapshot on every 16th beat and zero samples between,
and reads the mirrors at the end. It runs the unchanged testbench on the
case, under the plain run name ``silent`` in a scratch folder. The RTL
passes, with ``SKIPS`` 1, ``UPDATES`` 17 and ``UPDATE_SKIPPED`` set in
``STATUS``. Mutant 100 fails:

.. code-block:: text

   ERROR ... case silent op 10: read of 06c gave 00000012 pslverr 0, expected 00000011
   ERROR ... case silent op 11: read of 070 gave 00000000 pslverr 0, expected 00000001
   ERROR ... case silent op 20: read of 01c gave 00000005 pslverr 0, expected 00000015
   SKIP TEST PASSED

Each search was given 400 updates, and the searches gave the skips of the
following table.

=====  ===============  ===========  ===========================
m      ``LOAD_MIN``     Seeds        Skip at update
=====  ===============  ===========  ===========================
4      0x10000          1, 2, 3      18, 32, 21
10     0x10000          1, 2, 3      none, 44, 51
4      0xFFFFFFFF       1, 2, 3      none
10     0xFFFFFFFF       1, 2, 3      none
=====  ===============  ===========  ===========================

The miter of ``lbf_update_ctrl`` cannot settle mutant 100, because the
``skipped`` output differs whenever ``d_q`` is small. It gave a
counterexample at step 0 in 1 s, and a BMC search for one after reset found
none in its 30-minute budget.

5. Open points
==============

* Mutant 100 is caught only by the run of ``make skip-test``, which is not
  among the testbench's twelve runs. The sign-off mutation check will list it
  as surviving until the case is part of a run, for example at the end of
  the reseed case.
* The skip case ran in Verilator only.
* The diagonal leakage of step 8 does not keep the stored inverse positive
  definite against chosen snapshots. The block then behaves as specified,
  skipping the update and setting ``UPDATE_SKIPPED``.
* Mutants 16 and 94 are proved at the unit boundary only.
