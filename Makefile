# Parrotlet-RBM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/views.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
RBM_CHECK_WORK ?= $(RBM_BUILD)
CONFIG := signoff/rbm.toml
PLACED_DEF := $(FLOW_DIR)/3_place.def

.PHONY: signoff-rbm own-checks-rbm fourstate-rbm check-scan
.PHONY: egress check-egress
.PHONY: help ci bench mutants coverage place check-placement early picture route final gds check-route conformance outline pin-edges vt-mix clock-report check-scripts model xcheck fourstate check-fourstate signoff release correlate clean views check-views

help:
	@echo "make ci          what CI runs: bench, coverage, synthesis, equivalence, layout to GDS and the layout's scan and four-state checks"
	@echo "make fourstate   every bench run from unknown registers and memories (FOURSTATE_ARGS for another design)"
	@echo "make bench       sign-off's lock, design and bench checks"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make final       the clock tree, routing and the final database"
	@echo "make gds         the final database merged with the cell layouts"
	@echo "make check-scan  every flop of the final database a scan flop on its chain"
	@echo "make views       the hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC"
	@echo "make check-views reads every hand-off view back"
	@echo "make signoff     the layout to the end of the flow, its own checks and the whole sign-off"
	@echo "make release     the whole sign-off at the release bars, against runs/signoff.csv"
	@echo "make correlate   the flow's final timing against the sign-off's, after make signoff"
	@echo "make egress      workload egress over many bench seeds, with the drain's lost slots by cause"
	@echo "make model       the protocol models (outside CI)"

# function checks
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# layout to placement
place: $(FLOW_DIR)/3_place.odb

check-placement: $(FLOW_DIR)/3_place.odb
	RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init scripts/check_placement.tcl

early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

picture: $(FLOW_DIR)/6_final.odb
	RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) RBM_PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# clock tree, routing and final views
route: $(FLOW_DIR)/5_route.odb

final: $(FLOW_DIR)/6_final.odb

check-route: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/check_route.py --report $(FLOW_DIR)/6_final.rpt --pending signoff/pending

# merge the cell layouts into the routed DEF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x128.lef \
  $(KIT_DIR)/lef/fakeram7_64x28.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/6_final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake*' --top rbm --out $(FLOW_DIR)/6_final.new.gds
	mv -f $(FLOW_DIR)/6_final.new.gds $@

gds: $(FLOW_DIR)/6_final.gds

# hand-off views
# The GDS is the one that make gds merges, so a later final database must
# come with its own GDS in VIEWS_GDS.
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEW_FILES := rbm.gds rbm.lef $(foreach corner,$(VIEWS_CORNERS),rbm_$(corner).lib) rbm.v rbm_physical.v rbm_lvs.v \
  rbm.spef $(foreach corner,$(VIEWS_CORNERS),rbm_$(corner).spef) rbm_func.sdc rbm_shift.sdc rbm_model.sdc

$(VIEWS_DIR)/rbm.gds: $(VIEWS_STAMP) $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp -f $(VIEWS_GDS) $@

$(VIEWS_DIR)/MANIFEST: $(VIEWS_DIR)/rbm.gds $(VIEWS_LAYOUT) $(VIEWS_TIMING)
	@{ echo "# rbm hand-off views from $(notdir $(VIEWS_SOURCE)), $(VIEWS_ORIGIN)"; \
	  echo "# rbm.gds is a copy of $(notdir $(VIEWS_GDS)), and rbm_ss.spef, rbm_tt.spef and rbm_ff.spef are links to rbm.spef"; \
	  cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES); } > $@.new
	mv -f $@.new $@

views: $(VIEWS_DIR)/MANIFEST
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR), listed in MANIFEST"

# The check reads what is there and builds nothing, so that a missing or
# damaged view fails it.
check-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(basename $(VIEWS_SOURCE)).def \
	  --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lib-dir $(ASAP7_LIB_DIR) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
	  --work $(RBM_BUILD)/check_views --jobs $(TOOL_THREADS)

# every flop of the final database a scan flop on its chain
check-scan: $(FLOW_DIR)/6_final.odb
	RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) RBM_SCAN_DEF=$(abspath $(FLOW_DIR))/6_final.def openroad -exit -no_init scripts/check_scan.tcl

# checks that CI runs at every landing, in order, stopping at the first miss
CI_STEPS := check-egress bench coverage synth equiv place check-placement early final check-route check-scan \
  equiv-layout gds fourstate-rbm check-fourstate

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: make $$step failed"; break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# protocol models
model:
	bash model/murphi/run_models.sh

# four-state reset check
xcheck:
	bash scripts/sim_xcheck.sh

# every bench run from unknown registers and memory words, with the reset,
# port and register checks; FOURSTATE_ARGS takes --design-dir, --runs or
# --netlist
FOURSTATE_OUT ?= $(RBM_BUILD)/fourstate
FOURSTATE_ARGS ?=

fourstate:
	FOURSTATE_OUT=$(FOURSTATE_OUT) $(PYTHON) scripts/fourstate.py $(FOURSTATE_ARGS)

# workload egress over many bench seeds
EGRESS_OUT ?= build/egress
EGRESS_SEEDS ?= 96

egress:
	$(PYTHON) scripts/egress_study.py --design-dir . --seeds $(EGRESS_SEEDS) --jobs 8 --out $(EGRESS_OUT)/rbm

# the egress study seen to fail on bad inputs
check-egress:
	PYTHON=$(PYTHON) bash scripts/tests/egress_study_bad_inputs.sh $(abspath $(EGRESS_OUT))/bad_inputs

# the four-state check seen to fail on bad inputs
check-fourstate:
	$(PYTHON) scripts/tests/fourstate_bad_inputs.py --work $(FOURSTATE_OUT)/bad_inputs --registers $(FOURSTATE_OUT)/registers.tsv

# the project's own checks of the layout
LAYOUT_LEFS := $(addprefix --lef ,$(GDS_LEFS))
MERGE_ARGS := --tech $(KIT_DIR)/KLayout/asap7.lyt $(LAYOUT_LEFS) $(addprefix --gds ,$(GDS_CELLS))
DIE_WIDTH := 347.598
DIE_HEIGHT := 217.890

conformance: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/conformance.py --def $(FLOW_DIR)/6_final.def $(LAYOUT_LEFS)

outline: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/outline.py --def $(FLOW_DIR)/6_final.def $(LAYOUT_LEFS) --die-width $(DIE_WIDTH) --die-height $(DIE_HEIGHT)

pin-edges: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/pin_edges.py --def $(FLOW_DIR)/6_final.def --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --netlist $(FLOW_DIR)/6_final.v

vt-mix: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/vt_mix.py --netlist $(FLOW_DIR)/6_final.v

# ASAP7 has one set of extraction rules, so both corners read one SPEF
clock-report: $(FLOW_DIR)/6_final.odb
	CLOCK_DEF=$(FLOW_DIR)/6_final.def CLOCK_SPEF_SS=$(FLOW_DIR)/6_final.spef CLOCK_SPEF_FF=$(FLOW_DIR)/6_final.spef \
	  openroad -exit -no_init scripts/clock_report.tcl

# each own check seen to fail on bad inputs
check-scripts: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/tests/bad_inputs.py --work $(RBM_CHECK_WORK)/bad_inputs --def $(FLOW_DIR)/6_final.def \
	  --netlist $(FLOW_DIR)/6_final.v --spef-ss $(FLOW_DIR)/6_final.spef
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(PYTHON) scripts/tests/route_checks.py --work $(RBM_CHECK_WORK)/route_checks \
	  --def $(FLOW_DIR)/6_final.def --merge-args "$(MERGE_ARGS)"

# the whole sign-off: every own check on the layout, then the command with --record
OWN_CHECKS := gds conformance clock-report outline pin-edges vt-mix check-route check-scan scan-shift xcheck \
  fourstate-rbm check-fourstate check-scripts

# $(1) level, $(2) make arguments, $(3) own checks, $(4) extra targets run as own checks
define own_checks
	@passed=0; failed=0; missed=""; \
	for step in $(3) $(4); do \
	  echo "signoff $(1): make $$step"; \
	  if $(MAKE) --no-print-directory $(2) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "own checks $(1): $$passed passed, $$failed failed$${missed:+ (}$${missed# }$${missed:+)}"; \
	test $$failed -eq 0
endef

# Only SIGNOFF PASS signs a level off: an open or partial verdict exits 0
# from the sign-off command, so the verdict line decides.
define signoff_verdict
if ! grep -q '^SIGNOFF PASS ' $(1); then echo "signoff: $$(grep -m1 '^SIGNOFF ' $(1) || echo 'no verdict line'), which is not SIGNOFF PASS"; status=1; fi
endef

signoff: signoff-rbm

signoff-rbm: $(FLOW_DIR)/6_final.odb
	@set -o pipefail; status=0; \
	$(MAKE) --no-print-directory own-checks-rbm || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run $(CONFIG) --record --out $(SIGNOFF_OUT)/full | tee $(SIGNOFF_OUT)/full.log || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/full.log); \
	exit $$status

own-checks-rbm:
	$(call own_checks,rbm,,$(OWN_CHECKS),)

# the four-state check of the RTL and of the routed netlist
fourstate-rbm: $(FLOW_DIR)/6_final.odb
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory fourstate FOURSTATE_OUT=$(RBM_BUILD)/fourstate_netlist FOURSTATE_ARGS="--netlist $(FLOW_DIR)/6_final.v"

# the flow's final timing against the sign-off's, on the layout that
# make signoff judged: each SPEF with each set of constraints, SS alone
CORR_DIR := $(RBM_BUILD)/correlate
CORR_SO := $(SIGNOFF_OUT)/full
correlate:
	@test -f $(CORR_SO)/layout/final.odb -a -f $(CORR_SO)/parasitics/SS.spef || { echo "correlate: FAIL no whole sign-off in $(CORR_SO)"; exit 1; }
	@mkdir -p $(CORR_DIR); \
	for case in "flow_sdc-flow_spef 0 $(FLOW_DIR)/6_final.sdc $(FLOW_DIR)/6_final.spef" \
	            "project_sdc-flow_spef 1 $(SDC_FILE) $(FLOW_DIR)/6_final.spef" \
	            "flow_sdc-signoff_spef 0 $(FLOW_DIR)/6_final.sdc $(CORR_SO)/parasitics/SS.spef" \
	            "project_sdc-signoff_spef 1 $(SDC_FILE) $(CORR_SO)/parasitics/SS.spef"; do \
	  set -- $$case; \
	  CORR_DB=$(CORR_SO)/layout/final.odb CORR_AS_SIGNOFF=$$2 CORR_SDC=$$3 CORR_SPEF=$$4 CORR_SDC_PROCS=$(SIGNOFF_SDC_HELPER) \
	    openroad -no_init -threads 1 -exit scripts/correlate_slack.tcl > $(CORR_DIR)/$$1.log 2>&1 & \
	done; wait; status=0; \
	for name in flow_sdc-flow_spef project_sdc-flow_spef flow_sdc-signoff_spef project_sdc-signoff_spef; do \
	  line=$$(grep '^correlate: worst' $(CORR_DIR)/$$name.log) || { echo "correlate: FAIL $$name: no result, see $(CORR_DIR)/$$name.log"; status=1; continue; }; \
	  echo "$$name: $${line#correlate: }"; \
	done; exit $$status

# the release run: every check at the release bars, figures compared with
# the committed runs/signoff.csv (written by make signoff beforehand)
release:
	@set -o pipefail; status=0; mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run $(CONFIG) --release --out $(SIGNOFF_OUT)/release | tee $(SIGNOFF_OUT)/release.log || status=1; \
	$(call signoff_verdict,$(SIGNOFF_OUT)/release.log); \
	exit $$status

clean:
	rm -rf build/rbm build/signoff
