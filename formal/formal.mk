# ============================================================================
# formal.mk    Proofs and tests of the surviving mutants
# ============================================================================

FORMAL_DIR      ?= build/formal
FORMAL_BUDGET_S ?= 1800
FORMAL_JOBS     ?= 2

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

prove-mutants:
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/proofs --budget $(FORMAL_BUDGET_S) 16 94

# Mutants 0 and 3 are caught by the testbench, so the proofs must end in
# counterexamples. Mutant 0 fails in the proof as it runs. Mutant 3 needs a
# sample after reset, which pdr had not found in 30 minutes, so both are also
# searched by BMC from a zero start with the outputs judged after reset.
prove-mutants-check:
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/check --budget $(FORMAL_BUDGET_S) \
	  --expect-counterexample 0
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/check-reset --budget $(FORMAL_BUDGET_S) \
	  --mode bmc --depth 150 --after-reset --no-lemmas --zero-start --expect-counterexample 0 3

# ----------------------------------------------------------------------------
# Counter steps
# ----------------------------------------------------------------------------

prove-counters:
	python3 formal/counter_proof.py --out $(FORMAL_DIR)/counters samples swaps ticks

# Survivors s2-92, s3-1 and s3-29 break one bit of SAMPLES, SWAPS and TICKS,
# so each proof must end in a counterexample on its copy
prove-counters-check:
	python3 formal/counter_proof.py --out $(FORMAL_DIR)/counters-check --expect-counterexample \
	  samples swaps ticks

# ----------------------------------------------------------------------------
# Survivors of the review draws
# ----------------------------------------------------------------------------

# s2-7 compares the weight memory words that the original has written since
# the last core reset, and s2-19 holds every core reset for 64 cycles
prove-survivors:
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/survivors --budget $(FORMAL_BUDGET_S) \
	  s2-7 s2-19 s2-90

# The same flows on caught mutants, and on the two survivors without the
# rule that their proofs rest on. All but the first judge the outputs and
# words alone. The words of s2-7 that differ are the power-up write and, with
# the flags kept through reset, the word loaded at a reset in the write phase.
# s2-19 differs after a one-cycle reset, which BMC from a zero start finds
# sooner than pdr.
prove-survivors-check:
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/survivors-check --budget $(FORMAL_BUDGET_S) \
	  --expect-counterexample s2-16 s2-101
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/survivors-outputs --budget $(FORMAL_BUDGET_S) \
	  --mode bmc --engine z3 --depth 8 --no-lemmas --expect-counterexample s2-109
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/survivors-words --budget $(FORMAL_BUDGET_S) \
	  --no-lemmas --set ALL_WORDS=1 --expect-counterexample s2-7
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/survivors-words-reset --budget $(FORMAL_BUDGET_S) \
	  --mode bmc --engine z3 --depth 10 --no-lemmas --set RESET_CLEARS=0 --expect-counterexample s2-7
	python3 formal/mutant_proof.py --out $(FORMAL_DIR)/survivors-reset --budget $(FORMAL_BUDGET_S) \
	  --mode bmc --depth 100 --after-reset --no-lemmas --zero-start --set HOLD_EVERY_RESET=0 \
	  --expect-counterexample s2-19

# s2-8 differs on 154 normalized divisors, so its sweep must differ, as must
# that of the caught s3-8. A copy with an edit that changes nothing must
# sweep equal.
recip-sweep:
	python3 formal/recip_sweep.py --out $(FORMAL_DIR)/recip --jobs $(FORMAL_JOBS) \
	  --expect-difference s2-8 s3-8
	python3 formal/recip_sweep.py --out $(FORMAL_DIR)/recip-same --jobs $(FORMAL_JOBS) recip-same

# The reseed run with such a divisor must pass on the RTL and fail on s2-8
recip-case:
	python3 formal/recip_case.py --out $(FORMAL_DIR)/recip-case --jobs $(FORMAL_JOBS)

# Mutant 16 changes no output, so the run must report it as not caught
recip-case-check:
	@mkdir -p $(FORMAL_DIR)
	-python3 formal/recip_case.py --out $(FORMAL_DIR)/recip-case-check --jobs $(FORMAL_JOBS) --mutant 16 \
	  | tee $(FORMAL_DIR)/recip-case-check.log
	grep -q '^RTL: *BENCH PASS' $(FORMAL_DIR)/recip-case-check.log
	grep -q '^RECIP CASE FAILED' $(FORMAL_DIR)/recip-case-check.log

# ----------------------------------------------------------------------------
# Update skip
# ----------------------------------------------------------------------------

skip-test: formal/skip_snapshots.txt
	python3 formal/skip_test.py --out $(FORMAL_DIR)/skip --jobs $(FORMAL_JOBS)

# Mutant 16 changes no output, so the test must report it as not caught
skip-test-check: formal/skip_snapshots.txt
	@mkdir -p $(FORMAL_DIR)
	-python3 formal/skip_test.py --out $(FORMAL_DIR)/skip-check --jobs $(FORMAL_JOBS) --mutant 16 \
	  | tee $(FORMAL_DIR)/skip-check.log
	grep -q '^RTL: *BENCH PASS' $(FORMAL_DIR)/skip-check.log
	grep -q '^SKIP TEST FAILED' $(FORMAL_DIR)/skip-check.log

skip-snapshots:
	python3 formal/skip_search.py --seed 1 --output formal/skip_snapshots.txt

.PHONY: prove-counters prove-counters-check
.PHONY: prove-mutants prove-mutants-check prove-survivors prove-survivors-check recip-sweep recip-case \
        recip-case-check \
        skip-test skip-test-check skip-snapshots
