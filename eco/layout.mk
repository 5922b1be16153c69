# ============================================================================
# layout.mk    Layout, checks and sign-off runs of ECO 1
# ============================================================================

ECO1_FLOW     = $(ECO1_DIR)/flow
ECO1_START    = build/flow/final.odb
ECO1_NETLIST  = $(ECO1_DIR)/synth/libourne_bf.v
ECO1_THREADS ?= 4

ECO1_OUTPUTS  = $(addprefix $(ECO1_FLOW)/,final.def final.v final.spef eco1.rpt scan_chains.rpt)
ECO1_CHECKED  = $(addprefix -o $(ECO1_FLOW)/,final.odb final.def final.v final.spef)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO1_LAYOUT_INPUTS = $(FLOW_COMMON) flow/timing.tcl flow/eco1.tcl flow/eco1_netlist.tcl flow/eco1_layout.tcl \
                     $(SDC_FUNC) $(ECO1_START) build/flow/final.spef build/flow/scan_chains.rpt \
                     build/flow/slice_plan.tsv build/synth/libourne_bf.v $(ECO1_NETLIST)

# The makes that synthesize the patched copy and that run release rules on
# the ECO folder read this file too, and must see none of these rules
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))
ifneq ($(SYNTH_DIR),$(ECO1_DIR)/synth)

# The new netlist comes from the synthesis of the patched copy, whose
# release registers must all keep their names
$(ECO1_NETLIST): eco1-registers

$(ECO1_FLOW)/eco1.sha256: $(ECO1_LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO1_LAYOUT_INPUTS))

# The stage's own thread count, kept by private from the release stages
# that make visits on the way
$(ECO1_FLOW)/final.odb: private PNR_THREADS = $(ECO1_THREADS)
$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/eco1.sha256
	@echo "stage eco1"
	@cp build/flow/slice_plan.tsv $(ECO1_FLOW)/
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO1_FLOW) ECO_START_DB=$(ECO1_START) ECO_NETLIST=$(ECO1_NETLIST) \
	  $(PNR) flow/eco1.tcl > $(ECO1_FLOW)/eco1.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/eco1.log; exit 1; }; \
	echo "stage eco1: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_FLOW)/eco1.log
	@grep -E '^(eco:|design rules)' $(ECO1_FLOW)/eco1.log

$(ECO1_OUTPUTS): $(ECO1_FLOW)/final.odb

eco1-layout: $(ECO1_FLOW)/final.odb

endif
endif

# The release rule of the GDS, on the ECO's DEF
eco1-gds: $(ECO1_FLOW)/final.odb
	$(MAKE) --no-print-directory gds FLOW_BUILD=$(ECO1_FLOW) $(ECO1_CHECKED)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The release checks run on the ECO folder in makes of their own. There -o
# keeps the ECO's outputs from the release rules, which would otherwise
# rebuild a layout in that folder from synthesis.
ECO1_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) PNR_THREADS=$(ECO1_THREADS) $(ECO1_CHECKED)

eco1-checks: $(ECO1_FLOW)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO1_FLOW)/final.v CHECKS_DIR=$(ECO1_FLOW)/checks \
	  || { echo "FAILED: scan-flush"; status=1; }; \
	$(ECO1_CHECK_MAKE) check-clocks || { echo "FAILED: check-clocks"; status=1; }; \
	$(ECO1_CHECK_MAKE) check-slices || { echo "FAILED: check-slices"; status=1; }; \
	$(ECO1_CHECK_MAKE) check-floorplan CHECK_DEF=$(ECO1_FLOW)/final.def || { echo "FAILED: check-floorplan"; status=1; }; \
	$(ECO1_CHECK_MAKE) check-vt || { echo "FAILED: check-vt"; status=1; }; \
	exit $$status

# Four-state reset simulation of the patched RTL and of the ECO's routed
# netlist. Both run, so that one failure does not hide the other.
ECO1_PATCHED_RTL = $(shell sed -n 's|^+++ b/\(rtl/\S*\).*|$(ECO1_SRC)/\1|p' eco/rtl.patch)

eco1-fourstate: $(ECO1_DIR)/design.json $(ECO1_FLOW)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory fourstate CHECKS_DIR=$(ECO1_FLOW)/checks FOURSTATE_REPLACE="$(ECO1_PATCHED_RTL)" \
	  || { echo "FAILED: fourstate"; status=1; }; \
	$(MAKE) --no-print-directory fourstate-netlist CHECKS_DIR=$(ECO1_FLOW)/checks FOURSTATE_NETLIST=$(ECO1_FLOW)/final.v \
	  || { echo "FAILED: fourstate-netlist"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------

ECO1_PICTURE ?= runs/eco1_region.png

eco1-picture: $(ECO1_FLOW)/final.odb
	PICTURE_DEF=$(ECO1_FLOW)/final.def PICTURE_PNG=$(ECO1_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/eco1_picture.tcl > $(ECO1_FLOW)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO1_FLOW)/picture.log; exit 1; }

# The goals of the locked limits read figures of bench and placement, so
# these two run beside the checks of the ECO
ECO1_CONFIG  ?= signoff/libourne_bf_eco1.toml
# An empty ECO1_GROUPS runs every check.
ECO1_GROUPS  ?= frozen,equiv,timing,placement,bench,goals
ECO1_SIGNOFF ?= build/signoff-eco1
ECO1_SIGNOFF_THREADS ?= $(ECO1_THREADS)

eco1-signoff: $(ECO1_FLOW)/final.odb eco1-gds
	signoff validate $(ECO1_CONFIG)
	signoff run $(ECO1_CONFIG) $(if $(ECO1_GROUPS),--only $(ECO1_GROUPS)) -j $(ECO1_SIGNOFF_THREADS) $(ECO1_SIGNOFF_ARGS) \
	  --out $(ECO1_SIGNOFF)

# ----------------------------------------------------------------------------
# Hand-off and read-in
# ----------------------------------------------------------------------------

# The release rule of the hand-off, on the ECO database. The slice script's
# input placement is the release's, which the ECO does not change, and the
# manifest names the release database that the ECO started from.
ECO1_HANDOFF ?= build/eco1/handoff
ECO1_READIN  ?= build/eco1/readin

eco1-handoff: $(ECO1_FLOW)/final.odb eco1-gds
	cp build/flow/2_gplace.def $(ECO1_FLOW)/
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(ECO1_FLOW) HANDOFF_DIR=$(ECO1_HANDOFF) \
	  PNR_THREADS=$(ECO1_THREADS) MANIFEST_ARGS="--start-database $(ECO1_START)" \
	  $(ECO1_CHECKED) -o $(ECO1_FLOW)/libourne_bf.gds -o $(ECO1_FLOW)/2_gplace.def

# Port arcs of the ECO's views against the release's, for the integration
# notes
ECO1_VIEWS_DIFF ?= $(ECO1_HANDOFF)/work/views_diff.txt

eco1-views-diff: eco1-handoff
	@test -f $(HANDOFF_DIR)/MANIFEST || { echo "no release hand-off in $(HANDOFF_DIR): run make handoff"; exit 1; }
	python3 flow/compare_views.py --before $(HANDOFF_DIR) --after $(ECO1_HANDOFF) \
	  --views $(foreach mode,func shift,$(foreach corner,slow fast,libourne_bf_$(if $(filter shift,$(mode)),shift_)$(corner).lib)) \
	  > $(ECO1_VIEWS_DIFF)
	@grep -E '^libourne_bf' $(ECO1_VIEWS_DIFF)

# READIN_LEF is given as well, since the make that runs this rule exports
# the release's abstract under that name
eco1-readin: eco1-handoff
	$(MAKE) --no-print-directory readin READIN_VIEWS=$(ECO1_HANDOFF) READIN_BUILD=$(ECO1_READIN) \
	  READIN_LEF=$(ECO1_HANDOFF)/libourne_bf.lef

# ----------------------------------------------------------------------------
# Whole ECO run
# ----------------------------------------------------------------------------

# The ECO's part of make signoff: its layout from the release database, the
# project's checks on it, its hand-off views and every sign-off check. Each
# step runs, and the target fails if any of them fails. The layout keeps its
# own thread count, so that it repeats exactly.
signoff-eco1:
	@status=0; \
	for step in eco1-checks eco1-fourstate eco1-handoff; do \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco1-signoff ECO1_GROUPS= ECO1_SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
	  ECO1_SIGNOFF=build/signoff/libourne_bf_eco1 || { echo "FAILED: eco1-signoff"; status=1; }; \
	exit $$status

.PHONY: eco1-layout eco1-gds eco1-checks eco1-fourstate eco1-picture eco1-signoff eco1-handoff eco1-readin eco1-views-diff signoff-eco1
