# ============================================================================
# checks.mk    Scan flush and four-state reset simulations
# ============================================================================

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_SEED    ?= 1

CHECKS_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps --seed $(CHECKS_SEED)

MACRO_MODELS = rtl/macros/fakeregfile_32x46.sv rtl/macros/fakeregfile_64x64.sv

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# The routed netlist once it exists, else the placed one
SCAN_NETLIST ?= $(firstword $(wildcard $(or $(FLOW_BUILD),build/flow)/final.v) $(or $(FLOW_BUILD),build/flow)/3_place.v)
SCAN_MARGIN  ?= 64

scan-flush:
	@python3 tools/checks/scan_flush.py --netlist $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan \
	  --platform $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7) --macros $(MACRO_MODELS) \
	  --bench tb/scan_flush_tb.sv --sim "$(CHECKS_SIM)" --margin $(SCAN_MARGIN)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# A file named in FOURSTATE_REPLACE takes the place of the RTL file of the
# same name, so that a changed copy can be tried without touching rtl/
FOURSTATE_REPLACE ?=
FOURSTATE_ARGS    ?=
FOURSTATE_RTL      = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(FOURSTATE_REPLACE)),$(file)))
FOURSTATE_LOG      = $(CHECKS_DIR)/fourstate/fourstate.log

fourstate:
	@mkdir -p $(dir $(FOURSTATE_LOG))
	@timeout 600 $(CHECKS_SIM) --top fourstate_tb $(FOURSTATE_RTL) $(MACRO_MODELS) tb/cells/icg_model.sv \
	  tb/fourstate_tb.sv $(FOURSTATE_ARGS) > $(FOURSTATE_LOG) 2>&1; status=$$?; \
	  grep -E '^(error|resets)' $(FOURSTATE_LOG) | head -n 12; \
	  if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASSED' $(FOURSTATE_LOG); then \
	    grep '^FOURSTATE PASSED' $(FOURSTATE_LOG); \
	  else \
	    verdict=$$(grep -o 'FOURSTATE FAILED.*' $(FOURSTATE_LOG) | tail -n 1); \
	    [ -n "$$verdict" ] || tail -n 5 $(FOURSTATE_LOG); \
	    echo "$${verdict:-FOURSTATE FAILED: simulation exited with $$status and no verdict} (see $(FOURSTATE_LOG))"; \
	    exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Four-state reset of a netlist
# ----------------------------------------------------------------------------

FOURSTATE_NETLIST ?= $(or $(FLOW_BUILD),build/flow)/final.v

fourstate-netlist:
	@python3 tools/checks/fourstate_netlist.py --netlist $(FOURSTATE_NETLIST) --out $(CHECKS_DIR)/fourstate_netlist \
	  --platform $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7) --macros $(MACRO_MODELS) \
	  --bench tb/fourstate_netlist_tb.sv --registers tb/fourstate_tb.sv --sim "$(CHECKS_SIM)" \
	  --plusargs "$(FOURSTATE_ARGS)"

# ----------------------------------------------------------------------------
# Workload run for the power baseline
# ----------------------------------------------------------------------------

# The workload test on the elaborated RTL of make power-elaborate, with the
# probe that counts the cycles in which each register enable is active. It
# runs clk_core at CORE_PERIOD_PS, as sign-off's workload run of each grade
# does.
POWER_DIR       ?= build/power
POWER_PERIOD_NS  = $(shell awk 'BEGIN { print $(CORE_PERIOD_PS) / 1000 }')

# The testbench holds a unit instance of the reciprocal beside the block, so
# its RTL is compiled with the flattened design
power-enables-sim:
	@timeout 900 $(CHECKS_SIM) --top lbf_tb --top power_probe -I tb rtl/lbf_pkg.sv rtl/lbf_recip.sv tb/lbf_tb_pkg.sv tb/lbf_tb.sv \
	  $(POWER_DIR)/dut.v $(MACRO_MODELS) tb/cells/icg_model.sv $(POWER_DIR)/probe.sv \
	  +test=workload +period_ns=$(POWER_PERIOD_NS) \
	  > $(POWER_DIR)/enables_sim.log 2>&1 || { tail -n 20 $(POWER_DIR)/enables_sim.log; exit 1; }
	@grep -E '^(BENCH|FIGURE sample)' $(POWER_DIR)/enables_sim.log

.PHONY: scan-flush fourstate fourstate-netlist power-enables-sim
