# Parrotlet-RBM tool calls
#
# Include from the top Makefile, which runs from the project root.
# Every stage keeps a hash of its inputs beside its outputs and runs again
# only when that hash changes, so a touched but unchanged file costs nothing.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4
ROUTE_THREADS ?= 8

RBM_BUILD ?= build/rbm
SYNTH_DIR := $(RBM_BUILD)/synth
FLOW_DIR := $(RBM_BUILD)/flow
SCAN_DIR := $(RBM_BUILD)/scan
SYNTH_NETLIST := $(SYNTH_DIR)/rbm.v

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/rbm.sdc
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# slow corner views
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_MODELS := macros/fakeram_256x128.sv macros/fakeram7_64x28.sv macros/fakeregfile_128x64.sv

GATESYN_VERSION = $(shell $(GATESYN) --version)
LAYPNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | tail -n 1)
POPPY_VERSION = $(shell $(POPPY) --version)
EQCHECK_VERSION = $(shell $(EQCHECK) --version)

.PHONY: rbm-inputs-changed synth scan-shift equiv equiv-layout probe-rail-stacks

# Write the hash of the files in $(1) and the words in $(2) to the target,
# but replace the target only when the hash differs.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

rbm-inputs-changed:

# synthesis
$(SYNTH_DIR)/inputs.sha256: rbm-inputs-changed
	$(call content_stamp,design.json $(RTL_FILES) $(SDC_FILE) $(SIGNOFF_SDC_HELPER) tools/synth.tcl tools/flow.mk $(SLOW_LIBS) $(MACRO_LIBS),$(GATESYN_VERSION) $(TOOL_THREADS))

# The RTL is copied first, so that the equivalence reference is built from
# exactly the text that was synthesized.
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files into $@"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	@cp --parents $(RTL_FILES) $(SYNTH_DIR)/
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SDC_FILE) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/estimate.txt
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# layout stages
# $(1) stage name, $(2) script, $(3) the previous stage's result, $(4) other
# inputs, $(5) thread count
define laypnr_stage
$(FLOW_DIR)/$(1).sha256: $(3) rbm-inputs-changed
	$$(call content_stamp,$(3) $(2) flow/settings.tcl flow/rules.tcl tools/layout_hooks.tcl $(SDC_FILE) $(SIGNOFF_SDC_HELPER) $(4),$$(LAYPNR_VERSION) $(5))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	@echo "layout: $(1) by $(2)"
	RBM_THREADS=$(5) RBM_NETLIST=$(abspath $(SYNTH_NETLIST)) RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) $(LAYPNR) -threads $(5) -exit $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -n 20 $(FLOW_DIR)/$(1).log; exit 1; }
	@test -f $$@ || { echo "layout: $(2) wrote no $$@"; exit 1; }
endef

$(eval $(call laypnr_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),,$(TOOL_THREADS)))
$(eval $(call laypnr_stage,2_scan,flow/scan_swap.tcl,$(FLOW_DIR)/1_floorplan.odb,rtl/rbm_apb.sv,$(TOOL_THREADS)))
$(eval $(call laypnr_stage,3_place,flow/place.tcl,$(FLOW_DIR)/2_scan.odb,flow/scan_stitch.tcl,$(TOOL_THREADS)))
$(eval $(call laypnr_stage,4_cts,flow/cts.tcl,$(FLOW_DIR)/3_place.odb,flow/scan_restitch.tcl,$(ROUTE_THREADS)))
$(eval $(call laypnr_stage,5_route,flow/route.tcl,$(FLOW_DIR)/4_cts.odb,,$(ROUTE_THREADS)))
$(eval $(call laypnr_stage,6_eco,flow/eco.tcl,$(FLOW_DIR)/5_route.odb,,$(ROUTE_THREADS)))
$(eval $(call laypnr_stage,6_final,flow/final.tcl,$(FLOW_DIR)/6_eco.odb,,$(ROUTE_THREADS)))

# scan shift simulation
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v

$(SCAN_DIR)/cells.sha256: rbm-inputs-changed
	$(call content_stamp,$(SLOW_LIBS),$(GATESYN_VERSION))

$(SCAN_DIR)/cells.v: $(SCAN_DIR)/cells.sha256
	$(GATESYN) models $(addprefix --lib ,$(SLOW_LIBS)) -o $@ > $(SCAN_DIR)/cells.log 2>&1 || { cat $(SCAN_DIR)/cells.log; exit 1; }

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(SCAN_DIR)/cells.v $(addprefix --macro-model ,$(MACRO_MODELS)) --out $(SCAN_DIR)
	cd $(SCAN_DIR) && $(POPPY) sim -f files.f --top rbm_scan_shift_tb --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify > shift.log 2>&1; status=$$?; grep -v ': warning:' shift.log; test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' shift.log

# equivalence
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the resolved build folder with its inputs one folder below.
EQ_DIR ?= $(realpath $(RBM_BUILD))/eqcheck
EQ_LAYOUT_NETLIST ?= $(FLOW_DIR)/6_final.v

# $(1) job folder, $(2) netlist, $(3) output ports that the netlist rewired
define eqcheck_job
	@rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top rbm $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(3)) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py --top rbm --netlist $(2) --out $(1)/in/net.v $(addprefix --port ,$(3))
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,]|]|; s|@GOLDEN_X@|$$golden_x|" \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 3 $(1)/run.log; \
	  test $$status -eq 0 || { echo "eqcheck: exit $$status, which is no pass"; exit 1; }
endef

equiv: $(SYNTH_NETLIST)
	$(call eqcheck_job,$(EQ_DIR)/synth,$(SYNTH_NETLIST),)

equiv-layout: $(SYNTH_NETLIST) $(EQ_LAYOUT_NETLIST)
	$(call eqcheck_job,$(EQ_DIR)/layout,$(EQ_LAYOUT_NETLIST),scan_out)


# probe: the spine's global routing overflow against the number of rail via
# stacks in each column of M9 lines, on the tree stage's database
# It builds nothing, so that it may read a kept build folder.
PROBE_DIR ?= $(RBM_BUILD)/probe_rail_stacks
SPINE_Y ?= 85.08 132.77
probe-rail-stacks:
	@test -f $(FLOW_DIR)/4_cts.odb -a -f $(FLOW_DIR)/6_final.def || { echo "probe: $(FLOW_DIR) has no 4_cts.odb or 6_final.def"; exit 1; }
	mkdir -p $(PROBE_DIR)
	@for keep in 0 2 1; do \
	  RBM_THREADS=$(TOOL_THREADS) RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) RBM_PROBE_KEEP=$$keep RBM_PROBE_REPORT=$(abspath $(PROBE_DIR))/keep$$keep.rpt \
	    $(LAYPNR) -threads $(TOOL_THREADS) -exit flow/probe_rail_stacks.tcl > $(PROBE_DIR)/keep$$keep.log 2>&1 || { tail -n 20 $(PROBE_DIR)/keep$$keep.log; exit 1; }; \
	  echo "probe: $$keep stacked lines of each net a column (0: all)"; grep -h 'GRT-9010\|^probe:' $(PROBE_DIR)/keep$$keep.log; \
	  $(PYTHON) scripts/overflow_by_column.py --def $(FLOW_DIR)/6_final.def --report $(PROBE_DIR)/keep$$keep.rpt --spine $(SPINE_Y) > $(PROBE_DIR)/keep$$keep.txt || { cat $(PROBE_DIR)/keep$$keep.txt; exit 1; }; \
	  head -n 8 $(PROBE_DIR)/keep$$keep.txt; \
	done
