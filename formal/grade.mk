# ============================================================================
# grade.mk    Proofs of the units rebalanced for 1.25 GHz
# ============================================================================

GRADE_DIR      ?= build/formal/grade
GRADE_BUDGET_S ?= 900
GRADE_THREADS  ?= 3

GRADE_UNITS  = lbf_lane lbf_recip
GRADE_BROKEN = lane-shift lane-sign lane-tag recip-shift recip-piece recip-delay

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

prove-grade:
	python3 formal/grade_proof.py --out $(GRADE_DIR)/proofs --budget $(GRADE_BUDGET_S) --threads $(GRADE_THREADS) \
	  $(GRADE_UNITS)

# ----------------------------------------------------------------------------
# Counterexamples
# ----------------------------------------------------------------------------

# The same flow must end in a counterexample on every broken copy. The
# second run shows each fault at the unit outputs. It leaves the grade
# copy on its own multipliers and starts both copies at zero, since their
# stage 1 registers are then alike.
prove-grade-check:
	python3 formal/grade_proof.py --out $(GRADE_DIR)/check --budget $(GRADE_BUDGET_S) --threads $(GRADE_THREADS) \
	  --expect-counterexample $(GRADE_BROKEN)
	python3 formal/grade_proof.py --out $(GRADE_DIR)/check-outputs --budget $(GRADE_BUDGET_S) \
	  --skip-lemma --no-feed --zero-start --mode bmc --depth 16 --no-lemmas --expect-counterexample $(GRADE_BROKEN)

.PHONY: prove-grade prove-grade-check
