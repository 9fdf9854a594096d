# Parrotlet-RBM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CONFIG := signoff/rbm.toml
PLACED_DEF := $(FLOW_DIR)/3_place.def

.PHONY: help ci bench mutants place check-placement early picture model xcheck signoff clean

help:
	@echo "make ci          what CI runs: bench, synthesis, equivalence, placement, early sign-off"
	@echo "make bench       sign-off's lock, design and bench checks"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make signoff     every level to the end of the flow, then the whole sign-off"
	@echo "make model       the protocol models (outside CI)"

# function checks
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# layout to placement
place: $(FLOW_DIR)/3_place.odb

check-placement: $(FLOW_DIR)/3_place.odb
	RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) openroad -exit -no_init scripts/check_placement.tcl

early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

picture: $(FLOW_DIR)/3_place.odb
	RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# checks that CI runs at every landing, in order, stopping at the first miss
CI_STEPS := bench synth eqcheck place check-placement early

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

# the whole sign-off
signoff: place xcheck
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/rbm build/signoff
