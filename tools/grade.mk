# ============================================================================
# grade.mk    Testbench runs and slot bound of the 1.25 GHz grade
# ============================================================================

GRADE_DIR     ?= build/grade
GRADE_SEED    ?= 1
GRADE_TIMEOUT ?= 300

# The simulator takes close to two cores a run even on one thread, so two
# runs side by side keep to four
GRADE_JOBS    ?= 2

GRADE_SIM    = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --seed $(GRADE_SEED)
GRADE_MODELS = $(MACRO_MODELS) tb/cells/icg_model.sv
GRADE_BENCH  = $(GRADE_SIM) --top lbf_tb -I tb $(RTL_FILES) $(GRADE_MODELS) tb/lbf_tb_pkg.sv tb/lbf_tb.sv

# ----------------------------------------------------------------------------
# Testbench at both periods
# ----------------------------------------------------------------------------

GRADE_PERIODS ?= default 0.8

# The handshake sweep of the commits run counts the clk_core phases that its
# requests meet. At 0.800 ns the clocks keep one phase, so that one check of
# the run fails at every pclk phase. It stays a listed miss, accepted only
# as the run's one error.
GRADE_MISSES ?= --listed-miss "commits@0.8:handshake sweep: requests met 1 and 1 clk_core phases, expected 5 or more"

grade-bench:
	python3 tb/grade/grade_runs.py --sim "$(GRADE_BENCH)" --out $(GRADE_DIR)/bench --jobs $(GRADE_JOBS) \
	  --timeout $(GRADE_TIMEOUT) --title grade-bench $(GRADE_MISSES) bench --periods $(GRADE_PERIODS)

# ----------------------------------------------------------------------------
# pclk phase sweeps
# ----------------------------------------------------------------------------

# At 0.800 ns the clocks keep one relative phase for a whole run, so each run
# takes one phase and the sweep steps it over a clk_core period, with 1 ps
# either side of each point where the edges meet. The spread phases shift
# pclk by whole clk_core cycles against the sequence of the run.
SWEEP_PERIOD  ?= 0.8
SWEEP_TESTS   ?= reset_core reset_apb reset_both commits
SWEEP_STEP_PS ?= 25
SWEEP_SPREAD  ?= 0.95 1.2 1.75 2.4 2.9 3.45 3.999

grade-sweeps:
	python3 tb/grade/grade_runs.py --sim "$(GRADE_BENCH)" --out $(GRADE_DIR)/sweeps --jobs $(GRADE_JOBS) \
	  --timeout $(GRADE_TIMEOUT) --title grade-sweeps $(GRADE_MISSES) sweep --period $(SWEEP_PERIOD) --tests $(SWEEP_TESTS) \
	  --step-ps $(SWEEP_STEP_PS) --spread $(SWEEP_SPREAD)

# ----------------------------------------------------------------------------
# Slot bound at D = 16
# ----------------------------------------------------------------------------

# SLOT_BOUNDS takes plusargs such as +update_bound=110 in place of the
# testbench defaults, which are the bounds of the specification (107, 114
# and 222 cycles), so that one drain cycle too many fails them.
SLOT_DIR      ?= $(GRADE_DIR)/slot
SLOT_PERIODS  ?= 0.909 0.8
SLOT_BOUNDS   ?=
SLOT_SOURCES   = $(GRADE_MODELS) tb/grade/lbf_slot_tb.sv

# Runs the slot testbench: log name, expected end (pass or fail), RTL files,
# plusargs
define slot_run
@timeout $(GRADE_TIMEOUT) $(GRADE_SIM) --top lbf_slot_tb $(3) $(SLOT_SOURCES) $(4) \
	  > $(SLOT_DIR)/$(1).log 2> $(SLOT_DIR)/$(1).err; status=$$?; \
	  last=$$(grep -v '^[[:space:]]*$$' $(SLOT_DIR)/$(1).log | tail -n 1); \
	  grep -E '^(update|weight|slot)' $(SLOT_DIR)/$(1).log | sed 's/^/$(1): /'; \
	  grep -m 3 '^ERROR' $(SLOT_DIR)/$(1).log | sed 's/^/$(1): /'; \
	  if [ "$(2)" = pass ]; then \
	    [ $$status -eq 0 ] && [ "$$last" = "SLOT BOUND PASS" ] \
	      || { echo "SLOT BOUND FAILED: $(1) ended with exit $$status and '$$last'"; exit 1; }; \
	  else \
	    [ $$status -eq 0 ] && case "$$last" in "SLOT BOUND FAIL"*) true ;; *) false ;; esac \
	      && grep -q 'over its bound' $(SLOT_DIR)/$(1).log \
	      || { echo "SLOT BOUND CHECK FAILED: $(1) ended with exit $$status and '$$last', not a bound failure"; exit 1; }; \
	  fi; \
	  echo "$(1): $$last"
endef

SLOT_RUNS = $(addprefix slot-bound-,$(SLOT_PERIODS))

slot-bound: $(SLOT_RUNS)
	@echo "SLOT BOUND PASSED at $(SLOT_PERIODS) ns"

$(SLOT_RUNS): slot-bound-%:
	@mkdir -p $(SLOT_DIR)
	$(call slot_run,slot_$*,pass,$(RTL_FILES),+period_ns=$* $(SLOT_BOUNDS))

# Copies with one drain cycle more, made from the RTL files by sed
SLOT_COPIES = $(SLOT_DIR)/copies

slot-bound-check:
	@mkdir -p $(SLOT_COPIES)/update $(SLOT_COPIES)/job
	sed 's/^\(  localparam int UPDATE_DONE  = E_WRITE + \)33;/\134;/' rtl/lbf_update_ctrl.sv \
	  > $(SLOT_COPIES)/update/lbf_update_ctrl.sv
	sed 's/^\(  localparam int JOB_DONE    = W_WRITE + \)16;/\117;/' rtl/lbf_weight_ctrl.sv \
	  > $(SLOT_COPIES)/job/lbf_weight_ctrl.sv
	@for copy in update/lbf_update_ctrl.sv job/lbf_weight_ctrl.sv; do \
	  changed=$$(diff rtl/$$(basename $$copy) $(SLOT_COPIES)/$$copy | grep -c '^>'); \
	  [ "$$changed" = 1 ] || { echo "SLOT BOUND CHECK FAILED: $$copy differs in $$changed lines, not 1"; exit 1; }; \
	done
	$(call slot_run,check_rtl,pass,$(RTL_FILES),+period_ns=0.8)
	$(call slot_run,check_update_done,fail,$(subst rtl/lbf_update_ctrl.sv,$(SLOT_COPIES)/update/lbf_update_ctrl.sv,$(RTL_FILES)),+period_ns=0.8)
	$(call slot_run,check_job_done,fail,$(subst rtl/lbf_weight_ctrl.sv,$(SLOT_COPIES)/job/lbf_weight_ctrl.sv,$(RTL_FILES)),+period_ns=0.8)
	@echo "SLOT BOUND CHECK PASSED: the RTL meets the bounds and both copies fail them"

.PHONY: grade-bench grade-sweeps slot-bound slot-bound-check $(SLOT_RUNS)
