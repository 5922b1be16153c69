# ============================================================================
# Makefile    Build targets of libourne_bf
# ============================================================================

include tools/tools.mk
include tools/checks.mk

FLOW_BUILD ?= build/flow
SDC_FUNC   ?= constraints/func.sdc

export NETLIST    = $(SYNTH_NETLIST)
export SDC_FUNC
export FLOW_BUILD
export PNR_THREADS

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

FLOW_COMMON      = flow/settings.tcl flow/libraries.tcl flow/load.tcl
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/1_floorplan.tcl flow/scan_swap.tcl $(SYNTH_NETLIST) $(SDC_FUNC)
GPLACE_INPUTS    = $(FLOW_COMMON) flow/2_gplace.tcl flow/scan_stitch.tcl $(FLOW_BUILD)/1_floorplan.odb
PLACE_INPUTS     = $(FLOW_COMMON) flow/3_place.tcl flow/slice.tcl flow/slice_check.tcl $(FLOW_BUILD)/2_gplace.odb

# A stage runs again only when the content of one of its inputs changes:
# its stamp is rewritten only when the list of input checksums differs
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha256
	$(PNR) flow/1_floorplan.tcl > $(FLOW_BUILD)/1_floorplan.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/1_floorplan.log; exit 1; }

$(FLOW_BUILD)/2_gplace.sha256: $(GPLACE_INPUTS) FORCE
	$(call stamp,$(GPLACE_INPUTS))

$(FLOW_BUILD)/2_gplace.odb: $(FLOW_BUILD)/2_gplace.sha256
	$(PNR) flow/2_gplace.tcl > $(FLOW_BUILD)/2_gplace.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/2_gplace.log; exit 1; }

$(FLOW_BUILD)/3_place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sha256
	$(PNR) flow/3_place.tcl > $(FLOW_BUILD)/3_place.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/3_place.log; exit 1; }

$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/2_gplace.def: $(FLOW_BUILD)/2_gplace.odb
$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb

floorplan: $(FLOW_BUILD)/1_floorplan.odb
gplace: $(FLOW_BUILD)/2_gplace.odb
place: $(FLOW_BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_DEF ?= $(FLOW_BUILD)/2_gplace.def
export CHECK_DEF

check-floorplan: $(CHECK_DEF)
	$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL|FLOORPLAN|  )'; \
	  grep -q '^FLOORPLAN CHECK PASSED' $(FLOW_BUILD)/check_floorplan.log

early-place: $(FLOW_BUILD)/3_place.def
	signoff run signoff/libourne_bf.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff-early-place

PICTURE_DEF ?= $(FLOW_BUILD)/3_place.def
PICTURE_PNG ?= runs/libourne_bf_place.png
export PICTURE_DEF PICTURE_PNG

picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/libourne_bf.toml
CI_GROUPS      ?= lock,design,bench,coverage,mutants

ci-flow: synth gplace check-floorplan

ci-model:
	python3 -m pytest -q model/tests

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GROUPS) --out build/signoff-ci

ci-equiv: ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_BUILD)/2_gplace.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/2_gplace.def --out build/signoff-early

ci: ci-model ci-signoff ci-flow ci-equiv ci-early

.PHONY: floorplan gplace place check-floorplan early-place picture ci-flow ci-model ci-signoff ci-equiv ci-early ci
