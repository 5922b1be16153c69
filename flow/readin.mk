# ============================================================================
# readin.mk    Top-level read-in of the hand-off views
# ============================================================================

READIN_VIEWS   ?= build/handoff
READIN_BUILD   ?= build/readin
READIN_LEF     ?= $(READIN_VIEWS)/libourne_bf.lef
READIN_THREADS ?= 4

export READIN_VIEWS READIN_BUILD READIN_LEF READIN_THREADS

# The block's own figures come first, from the hand-off netlist and
# parasitics in a session of their own for each mode, since the top links
# the same name to the Liberty view. The shift session times the top netlist
# that the functional one writes.
readin: PNR_THREADS = $(READIN_THREADS)
readin:
	@mkdir -p $(READIN_BUILD)
	$(PNR) flow/readin_block.tcl > $(READIN_BUILD)/readin_block.log 2>&1 \
	  || { tail -n 20 $(READIN_BUILD)/readin_block.log; exit 1; }
	READIN_MODE=shift $(PNR) flow/readin_block.tcl > $(READIN_BUILD)/readin_block_shift.log 2>&1 \
	  || { tail -n 20 $(READIN_BUILD)/readin_block_shift.log; exit 1; }
	$(PNR) flow/readin.tcl > $(READIN_BUILD)/readin.log 2>&1; \
	  grep -E '^(PASS|FAIL|READIN)' $(READIN_BUILD)/readin.log || tail -n 20 $(READIN_BUILD)/readin.log
	$(PNR) flow/readin_shift.tcl > $(READIN_BUILD)/readin_shift.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(READIN_BUILD)/readin_shift.log | sed 's/^/shift /'; \
	  grep '^READIN SHIFT' $(READIN_BUILD)/readin_shift.log || tail -n 20 $(READIN_BUILD)/readin_shift.log
	@grep -q '^READIN CHECK PASSED' $(READIN_BUILD)/readin.log \
	  && grep -q '^READIN SHIFT CHECK PASSED' $(READIN_BUILD)/readin_shift.log

# The views of the 1.25 GHz grade, with clk_core at 800 ps in the
# functional session. READIN_LEF is passed as well, because the inner make
# takes the exported abstract of build/handoff over its own default.
READIN_1G25_BUILD ?= build/readin_1g25

readin-1g25:
	$(MAKE) --no-print-directory readin READIN_VIEWS=$(HANDOFF_1G25_DIR) READIN_LEF=$(HANDOFF_1G25_DIR)/libourne_bf.lef \
	  READIN_BUILD=$(READIN_1G25_BUILD) CORE_PERIOD_PS=800

.PHONY: readin readin-1g25
