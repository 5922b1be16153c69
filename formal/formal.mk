# ============================================================================
# formal.mk    Equivalence proofs of surviving mutants
# ============================================================================

FORMAL_DIR      ?= build/formal
FORMAL_BUDGET_S ?= 1800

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

.PHONY: prove-mutants prove-mutants-check
