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

.PHONY: prove-mutants prove-mutants-check prove-counters prove-counters-check skip-test skip-test-check skip-snapshots
