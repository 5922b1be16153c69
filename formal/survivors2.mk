# ============================================================================
# survivors2.mk    Proofs of the survivors of mutation draws 3 to 5
# ============================================================================

SURVIVORS2_DIR      ?= build/formal
SURVIVORS2_BUDGET_S ?= 1800

SURVIVORS2_PROOFS = s3-12 s4-26 s4-105 sched-lane
SURVIVORS2_CHECKS = s3-12-wen s4-26-tuser s4-26-short-reset s4-105-free sched-lane-broken

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# One target a job, so that make -j runs them side by side
prove-survivors2: $(addprefix prove-survivor2-,$(SURVIVORS2_PROOFS))

prove-survivor2-%:
	python3 formal/survivor_proof.py --out $(SURVIVORS2_DIR)/survivors2 --budget $(SURVIVORS2_BUDGET_S) $*

# ----------------------------------------------------------------------------
# Counterexamples
# ----------------------------------------------------------------------------

# Each flow must find a broken copy unequal. s4-26-short-reset shows that
# mutant s4-26 is seen with a core reset shorter than the specified minimum.
prove-survivors2-check: $(addprefix prove-survivor2-check-,$(SURVIVORS2_CHECKS))

prove-survivor2-check-%:
	python3 formal/survivor_proof.py --out $(SURVIVORS2_DIR)/survivors2-check --budget $(SURVIVORS2_BUDGET_S) \
	  --expect-counterexample $*

.PHONY: prove-survivors2 prove-survivors2-check
