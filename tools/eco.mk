# Parrotlet-RBM functional ECO: design copy, synthesis and equivalence
#
# Included from the top Makefile after flow.mk. The frozen design stays as it
# is; its RTL and bench are copied into ECO_DESIGN, the patch in eco/ is
# applied to the copy, and the copy is synthesized with the same script.

ECO_NAME ?= eco1
ECO_PATCH := eco/rbm_$(ECO_NAME).patch
ECO_BUILD ?= build/$(ECO_NAME)
ECO_DESIGN := $(ECO_BUILD)/design
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/rbm.v
ECO_COPIED := design.json $(RTL_FILES) $(MACRO_MODELS) tb/rbm_tb.sv tb/cell_models.sv tb/rbm_xcheck_tb.sv model/rbm_model_pkg.sv
ECO_RTL_FILES := $(addprefix $(ECO_DESIGN)/,$(RTL_FILES))

.PHONY: eco-design eco-synth eco-equiv eco-equiv-layout eco-equiv-layout-rtl

# design copy with the patch applied; its design.json names the copy's files
$(ECO_DESIGN)/inputs.sha256: rbm-inputs-changed
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCH) scripts/eco_design.py tools/eco.mk,)

$(ECO_DESIGN)/design.json: $(ECO_DESIGN)/inputs.sha256
	$(PYTHON) scripts/eco_design.py --patch $(ECO_PATCH) --out $(ECO_DESIGN) $(ECO_COPIED)

eco-design: $(ECO_DESIGN)/design.json

# synthesis of the patched copy
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN)/design.json rbm-inputs-changed
	$(call content_stamp,$(ECO_RTL_FILES) $(SDC_FILE) $(SIGNOFF_SDC_HELPER) tools/synth.tcl tools/eco.mk $(SLOW_LIBS) $(MACRO_LIBS),$(GATESYN_VERSION) $(TOOL_THREADS))

ECO_SYNTH_SOURCES := $(addprefix $(ECO_SYNTH_DIR)/,$(RTL_FILES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) patched RTL files into $@"
	@rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/rtl
	@mkdir -p $(ECO_SYNTH_DIR)/rtl
	cp $(ECO_RTL_FILES) $(ECO_SYNTH_DIR)/rtl/
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SDC_FILE) $(ECO_SYNTH_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log | tee $(ECO_SYNTH_DIR)/estimate.txt
	@cat $(ECO_SYNTH_DIR)/summary.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# equivalence of a netlist with the patched RTL
# $(1) job folder, $(2) netlist, $(3) output ports that the netlist rewired
define eco_eqcheck_job
	@rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top rbm $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(3)) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(ECO_SYNTH_SOURCES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py --top rbm --netlist $(2) --out $(1)/in/net.v $(addprefix --port ,$(3))
	cp -r $(ECO_SYNTH_DIR)/stages $(1)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,]|]|; s|@GOLDEN_X@|$$golden_x|" \
	  tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 3 $(1)/run.log; \
	  test $$status -eq 0 || { echo "eqcheck: exit $$status, which is no pass"; exit 1; }
endef

ECO_EQ_DIR ?= $(realpath $(ECO_BUILD))/eqcheck
ECO_LAYOUT_NETLIST ?= $(ECO_FLOW_DIR)/6_final.v

eco-equiv: $(ECO_SYNTH_NETLIST)
	$(call eco_eqcheck_job,$(ECO_EQ_DIR)/synth,$(ECO_SYNTH_NETLIST),)

# The routed netlist is proved against the patched synthesized netlist, which
# eco-equiv proves against the patched RTL. A direct job against the RTL ended
# undecided, since the two syntheses name the logic between the registers
# differently and the search found no relation between them.
define eco_eqcheck_netlists
	@rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) scripts/drop_ports.py --top rbm --netlist $(2) --out $(1)/in/golden.v $(addprefix --port ,$(4))
	$(PYTHON) scripts/drop_ports.py --top rbm --netlist $(3) --out $(1)/in/net.v $(addprefix --port ,$(4))
	cp -r $(ECO_SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,]|]|; s|@GOLDEN_X@|dont_care|" \
	  -e "s|'in/ref.v', 'in/ref.v.boxes'|'in/golden.v'|; s|'in/net.v', 'in/ref.v.boxes'|'in/net.v'|" \
	  tools/eqcheck.yaml > $(1)/job.yaml
	@grep -q "in/golden.v" $(1)/job.yaml || { echo "eqcheck: the job file names no golden netlist"; exit 1; }
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 3 $(1)/run.log; \
	  test $$status -eq 0 || { echo "eqcheck: exit $$status, which is no pass"; exit 1; }
endef

eco-equiv-layout: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_NETLIST)
	$(call eco_eqcheck_netlists,$(ECO_EQ_DIR)/layout,$(ECO_SYNTH_NETLIST),$(ECO_LAYOUT_NETLIST),scan_out)

eco-equiv-layout-rtl: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_NETLIST)
	$(call eco_eqcheck_job,$(ECO_EQ_DIR)/layout_rtl,$(ECO_LAYOUT_NETLIST),scan_out)

# layout ECO on the frozen design's routed database
# The stage reads the frozen repair stage's database and writes the ECO's own;
# the final views then come from flow/final.tcl in the ECO's folder.
ECO_BASE_DB := $(FLOW_DIR)/6_eco.odb
ECO_ENDPOINTS := eco/rbm_$(ECO_NAME).endpoints
ECO_LAYOUT_ENV = RBM_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) RBM_FLOW_DIR=$(abspath $(ECO_FLOW_DIR))

.PHONY: eco-layout

$(ECO_FLOW_DIR)/6_eco.sha256: $(ECO_BASE_DB) $(ECO_SYNTH_NETLIST) rbm-inputs-changed
	$(call content_stamp,$(ECO_BASE_DB) $(ECO_SYNTH_NETLIST) $(ECO_ENDPOINTS) flow/eco_patch.tcl scripts/eco_cones.py flow/settings.tcl flow/rules.tcl tools/layout_hooks.tcl $(SDC_FILE) $(SIGNOFF_SDC_HELPER) $(SLOW_LIBS),$(LAYPNR_VERSION) $(TOOL_THREADS) $(ROUTE_THREADS) $(ECO_NAME))

$(ECO_FLOW_DIR)/6_eco.odb: $(ECO_FLOW_DIR)/6_eco.sha256
	@echo "layout: ECO $(ECO_NAME) on $(ECO_BASE_DB) by flow/eco_patch.tcl"
	RBM_THREADS=$(TOOL_THREADS) RBM_ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_LAYOUT_ENV) RBM_ECO_BASE=$(abspath $(ECO_BASE_DB)) \
	  RBM_ECO_ENDPOINTS=$(abspath $(ECO_ENDPOINTS)) RBM_ECO_PREFIX=$(ECO_NAME)_ PYTHON=$(PYTHON) \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/eco_patch.tcl > $(ECO_FLOW_DIR)/6_eco.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/6_eco.log; exit 1; }
	@test -f $@ || { echo "layout: flow/eco_patch.tcl wrote no $@"; exit 1; }
	@sed -n '1,/^# new register clocks/p' $(ECO_FLOW_DIR)/6_eco.rpt

$(ECO_FLOW_DIR)/6_final.sha256: $(ECO_FLOW_DIR)/6_eco.odb rbm-inputs-changed
	$(call content_stamp,$(ECO_FLOW_DIR)/6_eco.odb flow/final.tcl flow/settings.tcl tools/layout_hooks.tcl $(SDC_FILE) $(SIGNOFF_SDC_HELPER),$(LAYPNR_VERSION) $(ROUTE_THREADS))

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_FLOW_DIR)/6_final.sha256
	@echo "layout: ECO $(ECO_NAME) final views by flow/final.tcl"
	RBM_THREADS=$(ROUTE_THREADS) $(ECO_LAYOUT_ENV) $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/final.tcl > $(ECO_FLOW_DIR)/6_final.log 2>&1 || { tail -n 20 $(ECO_FLOW_DIR)/6_final.log; exit 1; }
	@test -f $@ || { echo "layout: flow/final.tcl wrote no $@"; exit 1; }
	@cat $(ECO_FLOW_DIR)/6_final.rpt

$(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/6_final.def: $(ECO_FLOW_DIR)/6_final.odb
	@test -f $@ || { echo "layout: flow/final.tcl wrote no $@"; exit 1; }

eco-layout: $(ECO_FLOW_DIR)/6_final.odb
