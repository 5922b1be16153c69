# ============================================================================
# grade.mk    Proofs of the units rebalanced for 1.25 GHz
# ============================================================================

PROOF_GRADE_DIR ?= build/formal/grade
PROOF_GRADE_BUDGET_S ?= 900
PROOF_GRADE_THREADS  ?= 3

GRADE_UNITS    = lbf_lane lbf_recip
GRADE_STAGE    = lane-shift lane-sign recip-shift recip-piece
GRADE_PIPELINE = lane-tag recip-delay
GRADE_BROKEN   = $(GRADE_STAGE) $(GRADE_PIPELINE)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

prove-grade:
	python3 formal/grade_proof.py --out $(PROOF_GRADE_DIR)/proofs --budget $(PROOF_GRADE_BUDGET_S) --threads $(PROOF_GRADE_THREADS) \
	  $(GRADE_UNITS)

# ----------------------------------------------------------------------------
# Counterexamples
# ----------------------------------------------------------------------------

# The same flow must end in a counterexample on every broken copy. The
# other two runs show each fault at the unit outputs. For a fault in the
# stage arithmetic the grade copy keeps its own multipliers, and both copies
# start at zero so that their stage 1 registers agree. A fault elsewhere
# leaves the stage lemma true, so the miter may feed the products as in the
# proof. Without that feed, BMC of lane-tag had to prove the two multiplier
# forms equal at each step and timed out at 900 s.
prove-grade-check:
	python3 formal/grade_proof.py --out $(PROOF_GRADE_DIR)/check --budget $(PROOF_GRADE_BUDGET_S) --threads $(PROOF_GRADE_THREADS) \
	  --expect-counterexample $(GRADE_BROKEN)
	python3 formal/grade_proof.py --out $(PROOF_GRADE_DIR)/check-outputs --budget $(PROOF_GRADE_BUDGET_S) \
	  --skip-lemma --no-feed --zero-start --mode bmc --depth 16 --no-lemmas --expect-counterexample $(GRADE_STAGE)
	python3 formal/grade_proof.py --out $(PROOF_GRADE_DIR)/check-outputs --budget $(PROOF_GRADE_BUDGET_S) \
	  --skip-lemma --mode bmc --depth 16 --no-lemmas --expect-counterexample $(GRADE_PIPELINE)

.PHONY: prove-grade prove-grade-check
