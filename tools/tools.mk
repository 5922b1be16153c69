# ============================================================================
# tools.mk    Tool commands, synthesis and equivalence targets
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 6
SIM_THREADS   ?= 1
EQUIV_THREADS ?= 4

PNR = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
SIM = poppy sim --threads $(SIM_THREADS)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/libourne_bf.v
SYNTH_SDC     ?= constraints/func.sdc
SYNTH_VT      ?= R L SL
SYNTH_INPUTS   = design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl flow/kept_nets.txt

# The stamp changes only when the content of an input, the flavours or the
# tool version change, so a touched file alone does not rebuild the netlist
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "$(SYNTH_VT) $(LAYOUT_PERIOD_PS)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SYNTH_WORDS = $(SYNTH_SDC) $(PLATFORM_DIR) $(SYNTH_THREADS) "$(SYNTH_VT)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_WORDS) flat $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@mkdir -p $(SYNTH_DIR)/units
	CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) gatesyn tools/synth.tcl $(SYNTH_DIR)/units $(SYNTH_WORDS) units $(RTL_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/units/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= build/equiv
EQUIV_WALL_S  ?= 3600

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	python3 tools/equiv/equiv.py --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR) \
	  --platform $(PLATFORM_DIR) --flavours "$(SYNTH_VT)" --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(RTL_FILES)

# One netlist against another, registers paired by name and scan held off:
# release 1.2's synthesized netlist against the routed netlist of release 1.1
EQUIV_GOLDEN    ?= $(SYNTH_NETLIST)
EQUIV_CANDIDATE ?=
EQUIV_PAIR_DIR  ?= build/equiv_netlists

EQUIV_MACRO_MODELS ?=
EQUIV_CLOCK_GATES  ?= as_cells
EQUIV_UNPAIRED     ?=

equiv-netlists: $(EQUIV_GOLDEN)
	@test -n "$(EQUIV_CANDIDATE)" && test -f "$(EQUIV_CANDIDATE)" \
	  || { echo "EQUIVALENCE FAILED: EQUIV_CANDIDATE names no netlist"; exit 1; }
	python3 tools/equiv/netlists.py --golden $(EQUIV_GOLDEN) --candidate $(EQUIV_CANDIDATE) --out $(EQUIV_PAIR_DIR) \
	  --platform $(PLATFORM_DIR) --flavours "$(SYNTH_VT)" --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	  --clock-gates $(EQUIV_CLOCK_GATES) $(if $(EQUIV_MACRO_MODELS),--macro-models $(EQUIV_MACRO_MODELS)) \
	  $(if $(EQUIV_UNPAIRED),--unpaired $(EQUIV_UNPAIRED)) 2>&1 | tee $(EQUIV_PAIR_DIR).log | grep -E '^(equivalence|EQUIVALENCE)'; \
	  grep -q '^EQUIVALENCE PASSED' $(EQUIV_PAIR_DIR).log

# This release's synthesized netlist against that of the release before,
# rebuilt from its sources commit (release 1.4.1). Each library clock gate is
# read as the enable of its registers, and the register files through their
# models. The RTL is the same, so every register pairs and no list is given;
# the nets kept by name are the only change. The netlist is then also proved
# against its own RTL.
EQUIV_RELEASE_COMMIT ?= 1489766
EQUIV_RELEASE_DIR    ?= build/release-$(EQUIV_RELEASE_COMMIT)
EQUIV_RELEASE_LIST   ?=
EQUIV_RELEASE_OUT    ?= build/equiv_release

$(EQUIV_RELEASE_DIR)/build/synth/libourne_bf.v:
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)
	git archive $(EQUIV_RELEASE_COMMIT) | tar -x -C $(EQUIV_RELEASE_DIR)
	$(MAKE) -C $(EQUIV_RELEASE_DIR) synth > $(EQUIV_RELEASE_DIR).log 2>&1 || { tail -n 20 $(EQUIV_RELEASE_DIR).log; exit 1; }

equiv-release: $(SYNTH_NETLIST) $(EQUIV_RELEASE_DIR)/build/synth/libourne_bf.v
	@echo "golden sha256 $$(sha256sum < $(EQUIV_RELEASE_DIR)/build/synth/libourne_bf.v | cut -c1-64) (sources $(EQUIV_RELEASE_COMMIT))"
	@echo "candidate sha256 $$(sha256sum < $(SYNTH_NETLIST) | cut -c1-64)"
	$(MAKE) --no-print-directory equiv-netlists EQUIV_GOLDEN=$(EQUIV_RELEASE_DIR)/build/synth/libourne_bf.v \
	  EQUIV_CANDIDATE=$(SYNTH_NETLIST) EQUIV_CLOCK_GATES=as_enables EQUIV_PAIR_DIR=$(EQUIV_RELEASE_OUT) \
	  EQUIV_MACRO_MODELS="$(MACRO_MODELS)" EQUIV_UNPAIRED=$(EQUIV_RELEASE_LIST)
	@echo "equivalence: this release's netlist against its own RTL"
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SYNTH_NETLIST) EQUIV_DIR=$(EQUIV_RELEASE_OUT)-rtl

.PHONY: synth equiv equiv-netlists equiv-release FORCE
FORCE:
