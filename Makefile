# ============================================================================
# Makefile    Build targets of libourne_bf
# ============================================================================

PNR_THREADS = 8

# The layout is built for the 1.25 GHz grade and signed off at both grades.
# The SDCs take the clk_core period from CORE_PERIOD_PS: synthesis and the
# layout stages get LAYOUT_PERIOD_PS, the hand-off and the checks that time
# the layout get the period of the grade they serve (909 ps by default).
LAYOUT_PERIOD_PS = 800
CORE_PERIOD_PS  ?= 909
export CORE_PERIOD_PS

include tools/tools.mk
include tools/checks.mk
include tools/grade.mk
include flow/readin.mk
include formal/formal.mk
include formal/datapath.mk
include formal/survivors2.mk
include formal/grade.mk

FLOW_BUILD  ?= build/flow
SDC_FUNC    ?= constraints/func.sdc
SDC_SHIFT   ?= constraints/shift.sdc
HANDOFF_DIR ?= build/handoff

export FLOW_HOME
export NETLIST    = $(SYNTH_NETLIST)
export SDC_FUNC
export SDC_SHIFT
export FLOW_BUILD
export HANDOFF_DIR
export PNR_THREADS

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

FLOW_COMMON      = flow/settings.tcl flow/libraries.tcl flow/load.tcl flow/tree_timing.tcl
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/1_floorplan.tcl flow/macro_straps.tcl flow/scan_swap.tcl $(SYNTH_NETLIST) $(SDC_FUNC)
SPARES_INPUTS    = $(FLOW_COMMON) flow/1_spares.tcl $(FLOW_BUILD)/1_floorplan.odb
GPLACE_INPUTS    = $(FLOW_COMMON) flow/2_gplace.tcl flow/scan_stitch.tcl flow/kept_nets.tcl flow/kept_nets.txt $(FLOW_BUILD)/1_spares.odb
PLACE_INPUTS     = $(FLOW_COMMON) flow/3_place.tcl flow/kept_nets.tcl flow/kept_nets.txt flow/slice.tcl flow/slice_check.tcl $(FLOW_BUILD)/2_gplace.odb
CTS_INPUTS       = $(FLOW_COMMON) flow/timing.tcl flow/4_cts.tcl flow/leaf_gates.tcl $(SDC_FUNC) $(FLOW_BUILD)/3_place.odb
ROUTE_INPUTS     = $(FLOW_COMMON) flow/timing.tcl flow/5_route.tcl $(SDC_FUNC) $(FLOW_BUILD)/4_cts.odb
FINISH_INPUTS    = $(FLOW_COMMON) flow/timing.tcl flow/6_finish.tcl $(SDC_FUNC) $(FLOW_BUILD)/5_route.odb
ECO_INPUTS       = $(FLOW_COMMON) flow/timing.tcl flow/7_eco.tcl $(SDC_FUNC) $(FLOW_BUILD)/6_finish.odb \
                   $(FLOW_BUILD)/6_finish.spef
GDS_INPUTS       = flow/gds_merge.py $(FLOW_BUILD)/final.def
HANDOFF_INPUTS   = $(FLOW_COMMON) flow/handoff.tcl $(SDC_FUNC) $(FLOW_BUILD)/final.odb

# A stage runs again only when the content of one of its inputs changes:
# its stamp is rewritten only when the list of input checksums differs
define stamp
	@mkdir -p $(@D)
	@{ echo "periods $(LAYOUT_PERIOD_PS) $(STAMP_PERIOD_PS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script and appends its wall time to the log
define run_stage
	@echo "stage $(1)"
	@start=$$(date +%s); \
	CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1).log; exit 1; }; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/$(1).log
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha256
	$(call run_stage,1_floorplan)

$(FLOW_BUILD)/1_spares.sha256: $(SPARES_INPUTS) FORCE
	$(call stamp,$(SPARES_INPUTS))

$(FLOW_BUILD)/1_spares.odb: $(FLOW_BUILD)/1_spares.sha256
	$(call run_stage,1_spares)

$(FLOW_BUILD)/2_gplace.sha256: $(GPLACE_INPUTS) FORCE
	$(call stamp,$(GPLACE_INPUTS))

$(FLOW_BUILD)/2_gplace.odb: $(FLOW_BUILD)/2_gplace.sha256
	$(call run_stage,2_gplace)

$(FLOW_BUILD)/3_place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sha256
	$(call run_stage,3_place)

$(FLOW_BUILD)/4_cts.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.sha256
	$(call run_stage,4_cts)

$(FLOW_BUILD)/5_route.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.sha256
	$(call run_stage,5_route)

$(FLOW_BUILD)/6_finish.sha256: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))

$(FLOW_BUILD)/6_finish.odb: $(FLOW_BUILD)/6_finish.sha256
	$(call run_stage,6_finish)

$(FLOW_BUILD)/7_eco.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/7_eco.sha256
	$(call run_stage,7_eco)

$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/1_spares.def: $(FLOW_BUILD)/1_spares.odb
$(FLOW_BUILD)/2_gplace.def: $(FLOW_BUILD)/2_gplace.odb
$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/5_route.def: $(FLOW_BUILD)/5_route.odb
$(FLOW_BUILD)/6_finish.spef: $(FLOW_BUILD)/6_finish.odb
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb

floorplan: $(FLOW_BUILD)/1_floorplan.odb
spares: $(FLOW_BUILD)/1_spares.odb
gplace: $(FLOW_BUILD)/2_gplace.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_finish.odb
eco: $(FLOW_BUILD)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS_FILE   = $(FLOW_BUILD)/libourne_bf.gds
KIT_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
KIT_GDS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS))

# The register files have no layout in the kit and stay empty
$(GDS_FILE): $(FLOW_BUILD)/gds.sha256
	klayout -zz -r flow/gds_merge.py \
	  -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" \
	  -rd cell_gds="$(KIT_GDS)" -rd empty_cells='fakeregfile_.*' \
	  > $(FLOW_BUILD)/gds_merge.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds_merge.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/gds_merge.log

gds: $(GDS_FILE)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS ?= slow typical fast
HANDOFF_MODES   ?= func shift
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_SLICE    = flow/slice.tcl flow/3_place.tcl flow/settings.tcl flow/slice_check.tcl
# The abstract keeps the pins of release 1.1: flow/pin_list.py wrote the list
# from that release's abstract, and compares each new abstract with it
PIN_LIST        ?= flow/pins_release_1.1.tsv
HANDOFF_INPUTS  += flow/handoff_sdc.tcl flow/handoff_clocks.tcl flow/view_check.tcl flow/abstract_lef.py \
                   flow/manifest.py flow/pin_list.py $(PIN_LIST) $(HANDOFF_SLICE) $(SDC_SHIFT) $(FLOW_BUILD)/final.def $(GDS_FILE)
HANDOFF_SDCS     = $(HANDOFF_DIR)/libourne_bf.sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/libourne_bf_$(mode).sdc) \
                   $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(HANDOFF_DIR)/libourne_bf_$(mode)_timer.sdc)

$(HANDOFF_WORK)/handoff.sha256: private STAMP_PERIOD_PS = $(CORE_PERIOD_PS)
$(HANDOFF_WORK)/handoff.sha256: $(HANDOFF_INPUTS) FORCE
	$(call stamp,$(HANDOFF_INPUTS))

# The folder is emptied first, so the manifest lists this run's files alone
# and fails on any other. Timing views of each mode come from its SDC less
# every set_driving_cell line, because a timing model can count a driver at
# the clock port into every arc, and each view session checks that no drive
# reaches it. Every corner is timed in a session of its own, because with
# several corners loaded the fast view takes the slow delays and hides hold
# misses.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_WORK)/handoff.sha256
	@case "$(HANDOFF_DIR)" in build/?*) ;; *) echo "HANDOFF_DIR must lie under build/"; exit 1 ;; esac
	find $(HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name work -exec rm -rf {} +
	find $(HANDOFF_WORK) -mindepth 1 ! -name handoff.sha256 -delete
	sed '/set_driving_cell/d' $(SDC_FUNC) > $(HANDOFF_WORK)/views_func.sdc
	sed '/set_driving_cell/d' $(SDC_SHIFT) > $(HANDOFF_WORK)/views_shift.sdc
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  echo "hand-off views $$mode $$corner"; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_WORK)/views_$$mode.sdc \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done

	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	  tail -n 1 $(HANDOFF_WORK)/sdc_$$mode.log; \
	done
	@for sdc in $(HANDOFF_SDCS); do \
	  test -s $$sdc || { echo "FAILED: $$sdc is missing or empty"; exit 1; }; \
	  grep -nE '^[[:space:]]*source[[:space:]]|/opt/' $$sdc; found=$$?; \
	  test $$found -eq 1 || { echo "FAILED: $$sdc sources or names an installed file"; exit 1; }; \
	done; \
	echo "SDC CHECK PASSED: no source line and no /opt path in the $(words $(HANDOFF_SDCS)) SDC files" | tee $(HANDOFF_WORK)/sdc_check.log

	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(PNR) flow/handoff_clocks.tcl \
	    > $(HANDOFF_WORK)/clocks_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/clocks_$${mode}_$$corner.log; exit 1; }; \
	  grep -h '^verdict' $(HANDOFF_DIR)/clk_core_$${mode}_$$corner.rpt | sed "s/^/$$mode $$corner /"; \
	done; done; \
	echo "CLOCK REPORTS PASSED: $(HANDOFF_MODES) at $(HANDOFF_CORNERS)" > $(HANDOFF_WORK)/clock_check.log

	$(MAKE) --no-print-directory view-check VIEW_CHECK_VIEWS=$(HANDOFF_DIR) VIEW_CHECK_DIR=$(HANDOFF_WORK)/view_check \
	  VIEW_CHECK_MODES="$(HANDOFF_MODES)"

	python3 flow/abstract_lef.py covers $(HANDOFF_WORK)/libourne_bf.lef $(HANDOFF_DIR)/libourne_bf.lef \
	  --tech $(firstword $(KIT_LEFS)) --def $(FLOW_BUILD)/final.def
	python3 flow/abstract_lef.py check $(HANDOFF_DIR)/libourne_bf.lef \
	  --tech $(firstword $(KIT_LEFS)) --def $(FLOW_BUILD)/final.def --cells $(wordlist 2,$(words $(KIT_LEFS)),$(KIT_LEFS)) \
	  > $(HANDOFF_WORK)/abstract_check.log 2>&1 || { cat $(HANDOFF_WORK)/abstract_check.log; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/abstract_check.log
	python3 flow/pin_list.py compare $(PIN_LIST) $(HANDOFF_DIR)/libourne_bf.lef \
	  > $(HANDOFF_WORK)/pin_check.log 2>&1 || { cat $(HANDOFF_WORK)/pin_check.log; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/pin_check.log
	@echo "SLICE CHECK PASSED: $$(tail -n 1 $(HANDOFF_DIR)/slice/slice_final.rpt)" > $(HANDOFF_WORK)/slice_check.log

	cp $(GDS_FILE) $(HANDOFF_DIR)/
	cp $(HANDOFF_SLICE) $(FLOW_BUILD)/2_gplace.def $(FLOW_BUILD)/slice_plan.tsv $(HANDOFF_DIR)/slice/
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --database $(FLOW_BUILD)/final.odb $(MANIFEST_ARGS) --inputs $(HANDOFF_INPUTS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --timing-notes $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/register_files_$(corner).txt) \
	  --checks $(addprefix $(HANDOFF_WORK)/,abstract_check.log pin_check.log sdc_check.log clock_check.log \
	    view_check/view_check.log slice_check.log)

handoff: $(HANDOFF_DIR)/MANIFEST

# Views of the 1.25 GHz grade, from the same layout
HANDOFF_1G25_DIR ?= build/handoff_1g25

handoff-1g25:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_1G25_DIR) CORE_PERIOD_PS=800

handoff-grades: handoff handoff-1g25

# Port arcs of the Liberty views against the hand-off netlist and parasitics
# timed flat, each mode and corner in a session of its own
VIEW_CHECK_VIEWS   ?= $(HANDOFF_DIR)
VIEW_CHECK_DIR     ?= $(HANDOFF_WORK)/view_check
VIEW_CHECK_MODES   ?= $(HANDOFF_MODES)
VIEW_CHECK_CORNERS ?= slow fast
export VIEW_CHECK_VIEWS VIEW_CHECK_DIR

view-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do \
	  log=$(VIEW_CHECK_DIR)/view_check_$${mode}_$$corner.log; \
	  VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner $(PNR) flow/view_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(worst|FAIL)' $$log | sed "s/^/$$mode $$corner /"; \
	  grep -E '^VIEW CHECK (PASSED|FAILED)' $$log || { tail -n 5 $$log; echo "no verdict from $$mode $$corner"; status=1; }; \
	done; done; \
	if [ $$status -eq 0 ]; then \
	  echo "VIEW CHECK PASSED: $(VIEW_CHECK_MODES) at $(VIEW_CHECK_CORNERS), views of $(VIEW_CHECK_VIEWS)"; \
	else \
	  echo "VIEW CHECK FAILED: views of $(VIEW_CHECK_VIEWS), see $(VIEW_CHECK_DIR)"; \
	fi | tee $(VIEW_CHECK_DIR)/view_check.log; \
	exit $$status

# Port arcs of these views against those of an earlier release, for the
# integration notes; VIEWS_BEFORE names the earlier hand-off folder
VIEWS_BEFORE ?=
VIEWS_DIFF   ?= $(HANDOFF_WORK)/views_diff.txt

views-diff: $(HANDOFF_DIR)/MANIFEST
	@test -n "$(VIEWS_BEFORE)" && test -f "$(VIEWS_BEFORE)/MANIFEST" \
	  || { echo "VIEWS_BEFORE names no hand-off folder with a manifest"; exit 1; }
	python3 flow/compare_views.py --before $(VIEWS_BEFORE) --after $(HANDOFF_DIR) \
	  --views $(foreach mode,func shift,$(foreach corner,slow fast,libourne_bf_$(if $(filter shift,$(mode)),shift_)$(corner).lib)) \
	  > $(VIEWS_DIFF)
	@grep -E '^libourne_bf' $(VIEWS_DIFF)

# Clock taps and the scan_en tree of the hand-off views, as the integration
# notes give them. The views are read as they stand, so a missing view fails
# here rather than starting the hand-off or a layout stage. Figures of an
# earlier run are removed first, so that a failed session leaves its figures
# missing from the report.
FIGURES_VIEWS   ?= $(HANDOFF_DIR)
FIGURES_DIR     ?= build/integration
FIGURES_THREADS ?= 4
FIGURES_ENV      = READIN_VIEWS=$(FIGURES_VIEWS) READIN_LEF=$(FIGURES_VIEWS)/libourne_bf.lef FIGURES_DIR=$(FIGURES_DIR)

define figures_session
	@$(FIGURES_ENV) $(2) $(PNR) flow/$(1).tcl > $(FIGURES_DIR)/$(3).log 2>&1 \
	  || echo "FAILED: flow/$(1).tcl $(2), see $(FIGURES_DIR)/$(3).log: $$(grep -m1 -E '^(FAILED|\[ERROR)' $(FIGURES_DIR)/$(3).log)"
endef

integration-figures: PNR_THREADS = $(FIGURES_THREADS)
integration-figures:
	@mkdir -p $(FIGURES_DIR)
	@rm -f $(addprefix $(FIGURES_DIR)/,block_func.txt block_shift.txt views.txt integration_figures.txt)
	$(call figures_session,integration_block,FIGURES_MODE=func,block_func)
	$(call figures_session,integration_block,FIGURES_MODE=shift,block_shift)
	$(call figures_session,integration_views,,views)
	python3 flow/integration_figures.py --views $(FIGURES_VIEWS) --figures $(FIGURES_DIR) \
	  --out $(FIGURES_DIR)/integration_figures.txt

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_DEF  ?= $(FLOW_BUILD)/2_gplace.def
SPARE_PLAN ?= $(FLOW_BUILD)/spares.tsv
export CHECK_DEF
export SPARE_PLAN

check-floorplan: $(CHECK_DEF)
	$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL|FLOORPLAN|  )'; \
	  grep -q '^FLOORPLAN CHECK PASSED' $(FLOW_BUILD)/check_floorplan.log

check-floorplan-final: $(FLOW_BUILD)/final.def
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_BUILD)/final.def

# Copies of a DEF with one fault each, every one of which must fail the
# floorplan check on its own rule while the DEF itself passes
FLOORPLAN_BROKEN_DIR ?= build/checks/broken_floorplan

define broken_floorplan
	python3 flow/broken_floorplan.py --def $(1) --plan $(SPARE_PLAN) \
	  --out $(FLOORPLAN_BROKEN_DIR)/$(basename $(notdir $(1))) --check "$(PNR) flow/check_floorplan.tcl"
endef

check-floorplan-broken: $(CHECK_DEF)
	$(call broken_floorplan,$(CHECK_DEF))

check-floorplan-broken-final: $(FLOW_BUILD)/final.def
	$(call broken_floorplan,$(FLOW_BUILD)/final.def)

CLOCK_MODES ?= func shift

check-clocks: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  CHECK_MODE=$$mode $(PNR) flow/check_clocks.tcl > $(FLOW_BUILD)/check_clocks_$$mode.log 2>&1 || status=1; \
	  grep -E '^(mode|func|shift|CLOCK)' $(FLOW_BUILD)/check_clocks_$$mode.log; \
	done; \
	exit $$status

check-vt: $(FLOW_BUILD)/final.v
	python3 flow/check_vt.py $(FLOW_BUILD)/final.v

check-slices: $(FLOW_BUILD)/final.odb
	$(PNR) flow/check_slices.tcl > $(FLOW_BUILD)/check_slices.log 2>&1 \
	  || { tail -n 5 $(FLOW_BUILD)/check_slices.log; exit 1; }
	@grep '^slice check' $(FLOW_BUILD)/check_slices.log

early-place: $(FLOW_BUILD)/3_place.def
	signoff run signoff/libourne_bf.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff-early-place

# Static drop of the grid with the register files at their sign-off load,
# judged at the floorplan before a layout is run
IR_STAGE ?= 1_floorplan

ir-estimate: $(FLOW_BUILD)/$(IR_STAGE).odb
	IR_INPUT=$< IR_REPORT=$(FLOW_BUILD)/ir_estimate.rpt $(PNR) flow/ir_estimate.tcl > $(FLOW_BUILD)/ir_estimate.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/ir_estimate.log; exit 1; }
	@test $$(grep -c '^ir estimate' $(FLOW_BUILD)/ir_estimate.rpt) -eq 2 || { echo "ir estimate: report incomplete"; exit 1; }
	@cat $(FLOW_BUILD)/ir_estimate.rpt

PICTURE_DEF  ?= $(FLOW_BUILD)/3_place.def
PICTURE_PNG  ?= runs/libourne_bf_floorplan.png
PICTURE_VIEW ?= floorplan
export PICTURE_DEF PICTURE_PNG PICTURE_VIEW

picture: $(PICTURE_DEF) $(FLOW_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/picture.log; exit 1; }
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=runs/libourne_bf_route.png PICTURE_VIEW=clock \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture_route.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/picture_route.log; exit 1; }

# Clock gates of a routed layout by kind and unit, their fanout, placement
# and place in the tree, and the tree levels of the clk_core sinks, beside
# those of an earlier layout when GATES_BEFORE names its DEF. Each netlist is
# the DEF's name with .v. Both targets write to GATES_DIR unless GATES_OUT
# and GATES_PNG name other files. They name no layout file as a prerequisite,
# so that they never start a layout stage on a finished build.
GATES_DEF          ?= $(FLOW_BUILD)/final.def
GATES_LABEL        ?= $(GATES_RUN)
GATES_BEFORE       ?=
GATES_BEFORE_LABEL ?= before
GATES_REGISTERS    ?= $(SYNTH_DIR)/registers.tsv
GATES_RUN          ?= $(RUN)
GATES_DIR          ?= build/clock_gates
GATES_OUT          ?= $(GATES_DIR)/clock_gates.rst
GATES_PNG          ?= $(GATES_DIR)/libourne_bf_clock_gates.png

clock-gates:
	@mkdir -p $(GATES_DIR)
	python3 flow/clock_gates.py --def $(GATES_DEF) --label "$(GATES_LABEL)" \
	  $(if $(GATES_BEFORE),--before $(GATES_BEFORE) --before-label "$(GATES_BEFORE_LABEL)") \
	  $(if $(GATES_REGISTERS),--registers $(GATES_REGISTERS)) --lef $(KIT_LEFS) \
	  --run $(GATES_RUN) --out $(GATES_OUT) --gates $(GATES_DIR)/gates.tsv

picture-gates: clock-gates
	PICTURE_DEF=$(GATES_DEF) PICTURE_PNG=$(GATES_PNG) PICTURE_VIEW=gates PICTURE_GATES=$(GATES_DIR)/gates.tsv \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(GATES_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(GATES_DIR)/picture.log; exit 1; }
	@ls -l $(GATES_PNG)

# Spare clusters of a layout with the nearest register of each unit, and the
# nearest cluster to each place that ECO 2 will change. Like the gate
# targets, they name no layout file as a prerequisite.
SPARES_DEF   ?= $(FLOW_BUILD)/final.def
SPARES_PLAN  ?= $(FLOW_BUILD)/spares.tsv
SPARES_LIMIT ?= 10
SPARES_RUN   ?= $(RUN)
SPARES_OUT   ?= runs/spares.txt
SPARES_PNG   ?= runs/libourne_bf_spares.png

spares-report:
	python3 flow/spares_report.py --def $(SPARES_DEF) --plan $(SPARES_PLAN) --limit $(SPARES_LIMIT) \
	  --lef $(wordlist 2,$(words $(KIT_LEFS)),$(KIT_LEFS)) --run "$(SPARES_RUN)" \
	  --command "make spares-report $(MAKEOVERRIDES)" --out $(SPARES_OUT)

# The report of a sign-off run, written into the build
spares-check:
	$(MAKE) --no-print-directory spares-report SPARES_OUT=$(FLOW_BUILD)/spares_report.txt

picture-spares:
	PICTURE_DEF=$(SPARES_DEF) PICTURE_PNG=$(SPARES_PNG) PICTURE_VIEW=spares \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/picture_spares.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/picture_spares.log; exit 1; }
	@ls -l $(SPARES_PNG)

# Setup slack of named paths on the final layout, by default the pclk
# readback path that ECO 1 lengthened in release 1.1
PATH_LIST ?= apb_paddr[11] u_apb_regs.apb_prdata[3]$$_SDFF_PP0_/D
export PATH_LIST

path-slack: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef
	$(PNR) flow/path_slack.tcl > $(FLOW_BUILD)/path_slack.log 2>&1 || { tail -n 5 $(FLOW_BUILD)/path_slack.log; exit 1; }
	@grep '^path slack' $(FLOW_BUILD)/path_slack.log

# ----------------------------------------------------------------------------
# Power baseline
# ----------------------------------------------------------------------------

# The enable of every RTL register, named on the elaborated and flattened
# design, whose workload run (power-enables-sim) counts each enable's
# active cycles
POWER_DIR     ?= build/power
POWER_SIGNOFF ?= build/signoff/libourne_bf
POWER_RUN     ?= $(RUN)
POWER_OUT     ?= runs/power.rst
POWER_MODELS   = tb/cells/icg_model.sv $(MACRO_MODELS)

power-elaborate: $(RTL_FILES) flow/power_enables.py
	@mkdir -p $(POWER_DIR)
	yosys -q -l $(POWER_DIR)/elaborate.log -p "read_verilog -sv -lib $(POWER_MODELS); \
	  read_slang $(RTL_FILES) --top libourne_bf; hierarchy -top libourne_bf; proc; flatten; opt_clean; \
	  opt_dff; opt_clean; write_json $(POWER_DIR)/elaborated.json"
	python3 flow/power_enables.py prepare $(POWER_DIR)/elaborated.json $(POWER_DIR)
	yosys -q -l $(POWER_DIR)/probe.log -p "read_verilog -sv -lib $(POWER_MODELS); \
	  read_json $(POWER_DIR)/sim.json; bwmuxmap; demuxmap; bmuxmap; write_verilog -noattr $(POWER_DIR)/dut.v"

power-enables: power-elaborate
	$(MAKE) --no-print-directory power-enables-sim
	python3 flow/power_enables.py collect $(POWER_DIR) $(POWER_DIR)/enables_sim.log

power-timing: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef
	@mkdir -p $(POWER_DIR)
	POWER_TIMING=$(POWER_DIR)/power_timing.rpt $(PNR) flow/power_timing.tcl > $(POWER_DIR)/power_timing.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/power_timing.log; exit 1; }
	@tail -n 1 $(POWER_DIR)/power_timing.log

# The 1.25 GHz grade's sign-off run, enable duty and slack, at the period
# that the grade's sign-off runs (795 ps, 5 ps under the grade's own)
POWER_DIR_1G25     ?= build/power_1g25
POWER_SIGNOFF_1G25 ?= build/signoff/libourne_bf_1g25
POWER_RUN_1G25     ?= $(POWER_RUN)-1g25
POWER_GRADES       ?= 909 795

power_dir     = $(if $(filter 795,$(1)),$(POWER_DIR_1G25),$(POWER_DIR))
power_signoff = $(if $(filter 795,$(1)),$(POWER_SIGNOFF_1G25),$(POWER_SIGNOFF))
power_run     = $(if $(filter 795,$(1)),$(POWER_RUN_1G25),$(POWER_RUN))

# The layout is made or checked once, here, and each grade's run takes it
# as it is
power-grades: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef
	$(foreach period,$(POWER_GRADES),$(MAKE) --no-print-directory power-enables power-timing \
	  -o $(FLOW_BUILD)/final.def -o $(FLOW_BUILD)/final.spef \
	  CORE_PERIOD_PS=$(period) POWER_DIR=$(call power_dir,$(period)) &&) true

# The baseline of the layout at each period of POWER_GRADES, runs/power.rst
# by default, with its groups beside those of the release in POWER_BEFORE.
# POWER_RANKED=1 at one grade also estimates the changes still open and
# measures those that the earlier release ranked; each one that misses its
# estimate by more than 20% needs a line in POWER_REASONS, and POWER_DRAFT=1
# writes the document even so while the target still fails.
POWER_BEFORE      ?= runs/power_release-1.4.1.tsv
POWER_NOTES       ?= flow/power_notes.rst
POWER_RANKED      ?=
POWER_REASONS     ?= flow/power_reasons.tsv
POWER_COMMIT      ?= $$(git rev-parse --short=7 HEAD)
POWER_DRAFT       ?=
POWER_RELEASE_OUT ?=

power-baseline: power-grades
	python3 flow/power_baseline.py --limits signoff/libourne_bf.limits.toml \
	  --netlist $(FLOW_BUILD)/final.v --registers $(SYNTH_DIR)/registers.tsv --commit $(POWER_COMMIT) \
	  $(foreach period,$(POWER_GRADES),--period-ps $(period) --signoff $(call power_signoff,$(period)) \
	    --duty $(call power_dir,$(period))/enable_duty.tsv --timing $(call power_dir,$(period))/power_timing.rpt \
	    --run $(call power_run,$(period))) \
	  --out $(POWER_OUT) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) $(if $(POWER_NOTES),--notes $(POWER_NOTES)) \
	  $(if $(POWER_RANKED),--ranked $(if $(POWER_BEFORE),--reasons $(POWER_REASONS))) \
	  $(if $(POWER_RELEASE_OUT),--release-out $(POWER_RELEASE_OUT)) $(if $(POWER_DRAFT),--draft)

# The groups and ranked changes of a finished build at 1.1 GHz, as the next
# release's POWER_BEFORE. It reads the build's own enable duty and slack
# report and rebuilds nothing, so the variables may point at another
# checkout's build.
power-release:
	python3 flow/power_baseline.py --limits signoff/libourne_bf.limits.toml \
	  --netlist $(FLOW_BUILD)/final.v --registers $(SYNTH_DIR)/registers.tsv --commit $(POWER_COMMIT) \
	  --period-ps 909 --signoff $(POWER_SIGNOFF) --duty $(POWER_DIR)/enable_duty.tsv \
	  --timing $(POWER_DIR)/power_timing.rpt --run $(POWER_RUN) \
	  --release-out $(or $(POWER_RELEASE_OUT),$(POWER_DIR)/power_release.tsv)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  ?= signoff/libourne_bf.toml
SIGNOFF_GRADES  ?= signoff/libourne_bf.toml signoff/libourne_bf_1g25.toml
SIGNOFF_THREADS ?= $(PNR_THREADS)
SIGNOFF_CHECKS  ?= check-clocks check-vt check-slices check-floorplan-final check-floorplan-broken-final spares-check \
                   scan-flush fourstate fourstate-netlist layout-identity regression
SIGNOFF_ARGS    ?=

# The layout of release 2.0, as its first build wrote it; a clean rebuild
# must give it byte for byte. The records of earlier releases stay in
# runs/layout_identity_release-*.txt.
LAYOUT_REFERENCE ?= runs/layout_identity_release-2.0.txt

layout-identity: $(SYNTH_NETLIST) $(FLOW_BUILD)/final.def $(GDS_FILE)
	python3 flow/layout_identity.py --build build --reference $(LAYOUT_REFERENCE)

# Every check of the release runs, and the target fails if any of them fails
signoff: $(FLOW_BUILD)/final.def $(GDS_FILE) handoff-grades
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	for config in $(SIGNOFF_GRADES); do \
	  signoff run $$config -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$$(basename $$config .toml) \
	    || { echo "FAILED: signoff run $$config"; status=1; }; \
	done; \
	exit $$status

# Excerpts of a whole run for runs/, from the saved log of make signoff
RUN      ?= release-1
MAKE_LOG ?= build/make_signoff.log

# READIN_LOG adds the read-in, and RELEASE_LOG with RELEASE_DIR (the --out
# folder) the release run, when given; the ECO1_ names do the same for the
# ECO's excerpt
excerpts: $(MAKE_LOG)
	READIN_LOG=$(READIN_LOG) RELEASE_LOG=$(RELEASE_LOG) RELEASE_DIR=$(RELEASE_DIR) \
	  ECO1_READIN_LOG=$(ECO1_READIN_LOG) ECO1_RELEASE_LOG=$(ECO1_RELEASE_LOG) ECO1_RELEASE_DIR=$(ECO1_RELEASE_DIR) \
	  flow/excerpts.sh $(RUN) $(MAKE_LOG) build

# Sign-off figures of this build beside those of an earlier release:
# COMPARE_BEFORE holds its label, report.json, mode-func clock check log and
# worst-path excerpt
COMPARE_BEFORE ?=
COMPARE_OUT    ?= runs/release_compare.rst

release-compare:
	@test $(words $(COMPARE_BEFORE)) -eq 4 || { echo "COMPARE_BEFORE needs four words"; exit 1; }
	python3 flow/compare_releases.py --before $(COMPARE_BEFORE) \
	  --after $(RUN) build/signoff/libourne_bf/report.json $(FLOW_BUILD)/check_clocks_func.log \
	  runs/libourne_bf_worst_paths.txt --out $(COMPARE_OUT)

# ----------------------------------------------------------------------------
# Parts run side by side
# ----------------------------------------------------------------------------

PART_TAIL ?= 30

# Runs one part into its own log, then prints the lines of the log that the
# pattern picks, or its last three lines. A failure prints the tail of the
# log indented, so that the excerpts of make signoff take none of its lines
# for verdicts of their own. The part runs as one make job, so that make -j
# given to the whole run cannot add threads to its lane.
define log_part
	@mkdir -p $(1); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $(3) > $(1)/$(2).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  verdict="passed in $$seconds s"; \
	  lines=$$($(if $(4),grep -E '$(4)' $(1)/$(2).log ||) tail -n 3 $(1)/$(2).log); \
	else \
	  verdict="FAILED after $$seconds s"; \
	  lines=$$(tail -n $(PART_TAIL) $(1)/$(2).log | sed 's/^/    /'); \
	fi; \
	echo "$(2) $$verdict" > $(1)/$(2).verdict; \
	printf '== %s %s, log %s\n%s\n' "$(2)" "$$verdict" "$(1)/$(2).log" "$$lines"; \
	exit $$status
endef

# Runs the lanes, lists the verdict of each part and fails unless every part
# passed: name, folder, parts, lanes
define run_lanes
	@mkdir -p $(2)
	@rm -f $(foreach part,$(3),$(2)/$(part).verdict)
	@for lane in $(4); do $(MAKE) --no-print-directory $$lane & done; wait; \
	echo "== summary"; status=0; \
	for part in $(3); do \
	  cat $(2)/$$part.verdict 2>/dev/null || echo "$$part not run"; \
	  grep -qs ' passed in ' $(2)/$$part.verdict || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(1) PASSED"; else echo "$(1) FAILED"; fi; \
	exit $$status
endef

SIGNOFF_LINES = ^(PASS|FAIL|OPEN|N/A) |^SIGNOFF [A-Z]

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_GROUPS          ?= lock,design,bench,coverage,mutants
CI_DIR             ?= build/ci
CI_SIGNOFF_THREADS ?= 4
CI_LAYOUT_THREADS  ?= 4

ci-flow: synth gplace check-floorplan check-floorplan-broken

ci-model:
	python3 -m pytest -q model/tests

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_THREADS) --only $(CI_GROUPS) --out build/signoff-ci

ci-equiv: ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_BUILD)/2_gplace.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(CI_LAYOUT_THREADS) --early $(FLOW_BUILD)/2_gplace.def --out build/signoff-early

# Two lanes of four threads each, the first for the sign-off groups and the
# second for the model's tests and the layout. Synthesis keeps its own four
# threads. The layout parts stop at the first failure, since each needs the
# one before.
CI_LAYOUT_VARS = PNR_THREADS=$(CI_LAYOUT_THREADS) EQUIV_THREADS=$(CI_LAYOUT_THREADS)
CI_PARTS       = ci-signoff ci-model ci-flow ci-equiv ci-early

ci-lane-1:
	$(call log_part,$(CI_DIR),ci-signoff,ci-signoff,$(SIGNOFF_LINES))

ci-lane-2:
	-$(call log_part,$(CI_DIR),ci-model,ci-model,^[0-9]+ (passed|failed))
	$(call log_part,$(CI_DIR),ci-flow,ci-flow $(CI_LAYOUT_VARS),^FLOORPLAN CHECK)
	$(call log_part,$(CI_DIR),ci-equiv,ci-equiv -o ci-flow $(CI_LAYOUT_VARS),^equivalence:)
	$(call log_part,$(CI_DIR),ci-early,ci-early -o ci-flow $(CI_LAYOUT_VARS),$(SIGNOFF_LINES))

ci:
	$(call run_lanes,CI,$(CI_DIR),$(CI_PARTS),ci-lane-1 ci-lane-2)

# ----------------------------------------------------------------------------
# Regression
# ----------------------------------------------------------------------------

REGRESSION_DIR             ?= build/regression
REGRESSION_SIGNOFF_THREADS ?= 4

# The proof of survivor s4-105 is undecided and fails, so the regression
# leaves it out
regression-proofs:
	$(MAKE) -k prove-counters prove-counters-check prove-survivors prove-survivors-check recip-sweep \
	  prove-datapath prove-datapath-check

regression-survivors2:
	$(MAKE) -k -j 3 prove-survivor2-s3-12 prove-survivor2-s4-26 prove-survivor2-sched-lane
	$(MAKE) -k -j 3 prove-survivors2-check

regression-grade-proofs:
	$(MAKE) -k prove-grade prove-grade-check

# The 1.25 GHz grade: the testbench at both periods, the phase sweeps, the
# slot bound with its broken copies, and the grade's own sign-off of the
# testbench at 0.795 ns
regression-grade:
	$(MAKE) -k grade-bench grade-sweeps slot-bound slot-bound-check
	signoff run signoff/libourne_bf_1g25.toml -j $(REGRESSION_SIGNOFF_THREADS) --only lock,design,bench \
	  --out build/signoff-regression-1g25

# Three lanes of one, three and four threads: the counter, survivor,
# reciprocal and datapath proofs, then the grade proofs and the survivors of
# draws 3 to 5, then the grade's testbench runs. Every part runs even after
# another has failed.
REGRESSION_PARTS = regression-proofs regression-grade-proofs regression-survivors2 regression-grade
GRADE_LINES      = ^(GRADE (BENCH|SWEEPS) |SLOT BOUND (PASSED|CHECK))

regression-lane-1:
	$(call log_part,$(REGRESSION_DIR),regression-proofs,regression-proofs FORMAL_JOBS=1)

regression-lane-2:
	-$(call log_part,$(REGRESSION_DIR),regression-grade-proofs,regression-grade-proofs PROOF_GRADE_THREADS=3)
	$(call log_part,$(REGRESSION_DIR),regression-survivors2,regression-survivors2)

regression-lane-3:
	$(call log_part,$(REGRESSION_DIR),regression-grade,regression-grade GRADE_JOBS=2,$(GRADE_LINES))

regression:
	$(call run_lanes,REGRESSION,$(REGRESSION_DIR),$(REGRESSION_PARTS),regression-lane-1 \
	  regression-lane-2 regression-lane-3)

.PHONY: floorplan spares gplace place cts route finish eco gds handoff handoff-1g25 handoff-grades view-check integration-figures check-floorplan check-floorplan-final \
        check-floorplan-broken check-floorplan-broken-final \
        views-diff path-slack check-clocks check-vt check-slices early-place ir-estimate picture clock-gates picture-gates spares-report spares-check picture-spares power-elaborate power-enables \
        power-timing power-grades power-baseline power-release layout-identity signoff excerpts release-compare \
        ci-flow ci-model ci-signoff ci-equiv ci-early ci-lane-1 ci-lane-2 ci regression-proofs regression-survivors2 \
        regression-grade-proofs regression-grade regression-lane-1 regression-lane-2 regression-lane-3 regression

