# ============================================================================
# datapath.mk    Proofs of the lane and weight-job mutants
# ============================================================================

DATAPATH_DIR      ?= build/formal/datapath
DATAPATH_BUDGET_S ?= 1800

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

prove-datapath:
	python3 formal/datapath_proof.py --out $(DATAPATH_DIR)/proofs --budget $(DATAPATH_BUDGET_S) s5-8 s5-102

# The broken copies are caught by the testbench, so the flow must end in
# counterexamples. weight-row fails the proof itself, from a power-up state
# inside the reset. lane-enable needs an operation after reset, so it is
# searched by BMC from a zero start with the outputs judged after reset.
# abc's BMC stalled at step 134 of the lane for seven minutes.
prove-datapath-check:
	python3 formal/datapath_proof.py --out $(DATAPATH_DIR)/check --budget $(DATAPATH_BUDGET_S) \
	  --expect-counterexample weight-row
	python3 formal/datapath_proof.py --out $(DATAPATH_DIR)/check-reset --budget $(DATAPATH_BUDGET_S) \
	  --mode bmc --engine z3 --depth 160 --after-reset --no-lemmas --zero-start --expect-counterexample \
	  lane-enable

.PHONY: prove-datapath prove-datapath-check
