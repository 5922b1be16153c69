# ============================================================================
# eco.mk    Patched source copy of ECO 1
# ============================================================================

ECO1_DIR ?= build/eco1
ECO1_SRC  = $(ECO1_DIR)/src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Applied in this order; the testbench patch and cases join once they exist
ECO1_PATCHES = eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch)
ECO1_CASES   = $(wildcard eco/cases)
ECO1_COPIED  = rtl tb model tests

ECO1_INPUTS = design.json formal/skip_snapshots.txt eco/eco.mk eco/patched_design.py $(ECO1_PATCHES) \
              $(sort $(shell find $(ECO1_COPIED) $(ECO1_CASES) -type f \
                       ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*'))

$(ECO1_DIR)/source.sha256: $(ECO1_INPUTS) FORCE
	$(call stamp,$(ECO1_INPUTS))

# A hunk applied with an offset or fuzz fails the copy as a rejected one
# does, because every patch is made against the frozen release sources.
$(ECO1_DIR)/design.json: $(ECO1_DIR)/source.sha256
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC)/formal
	cp -R $(ECO1_COPIED) design.json $(ECO1_SRC)/
	cp formal/skip_snapshots.txt $(ECO1_SRC)/formal/
	find $(ECO1_SRC) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +

	@for patch in $(ECO1_PATCHES); do \
	  log=$(ECO1_DIR)/$$(basename $$patch .patch)_patch.log; \
	  patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$$patch > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reversed|already applied|only garbage' $$log; then \
	    cat $$log; echo "FAILED: $$patch does not apply cleanly to the release sources"; \
	    rm -rf $(ECO1_SRC); exit 1; \
	  fi; \
	  echo "$$patch: $$(grep -c '^patching file' $$log) files patched"; \
	done

	$(if $(ECO1_CASES),cp -R eco/cases/. $(ECO1_SRC)/tests/cases/)
	python3 eco/patched_design.py $(ECO1_SRC) $@

eco1-source: $(ECO1_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

ECO1_RELEASE_REGISTERS ?= build/synth/registers.tsv

eco1-synth: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth \
	  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)"

# The ECO stage finds the release registers by name in the routed database
eco1-registers: eco1-synth
	python3 eco/register_names.py $(ECO1_RELEASE_REGISTERS) $(ECO1_DIR)/synth/registers.tsv \
	  > $(ECO1_DIR)/register_names.log || { cat $(ECO1_DIR)/register_names.log; exit 1; }
	@cat $(ECO1_DIR)/register_names.log

.PHONY: eco1-source eco1-synth eco1-registers
