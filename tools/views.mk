# Parrotlet-RBM hand-off view sessions
#
# Included from the top Makefile after flow.mk. Kept apart from flow.mk, whose
# content every synthesis stamp covers, so that a change here remakes only
# the views.

# hand-off views
# The views come from the final database. A later stage that makes another
# final database sets VIEWS_SOURCE, and its SPEF lies beside it.
VIEWS_SOURCE ?= $(FLOW_DIR)/6_final.odb
VIEWS_SPEF ?= $(basename $(VIEWS_SOURCE)).spef
VIEWS_DIR := $(RBM_BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_ORIGIN = commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), with uncommitted changes)
VIEWS_COMMON := flow/views_common.tcl flow/settings.tcl
VIEWS_ENV = RBM_THREADS=$(TOOL_THREADS) RBM_FLOW_DIR=$(abspath $(FLOW_DIR)) RBM_VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE)) \
  RBM_VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) RBM_VIEWS_DIR=$(abspath $(VIEWS_DIR)) RBM_VIEWS_ORIGIN='$(VIEWS_ORIGIN)'

# $(1) script, $(2) log name, $(3) settings of the session
define laypnr_views
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(1) $(3)"
	@$(VIEWS_ENV) $(3) $(LAYPNR) -threads $(TOOL_THREADS) -exit $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/$(2).log
endef

# Every view names the commit that made it, so a new commit or a change to
# the working tree makes them all again and they stay one set.
VIEWS_STAMP := $(VIEWS_DIR)/origin.txt

$(VIEWS_STAMP): rbm-inputs-changed
	@mkdir -p $(@D)
	@echo '$(VIEWS_ORIGIN)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: $(VIEWS_ORIGIN)"; fi

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/,rbm.lef rbm.v rbm_physical.v rbm_lvs.v rbm.spef rbm_ss.spef rbm_tt.spef rbm_ff.spef)
VIEWS_TIMING := $(addprefix $(VIEWS_DIR)/,rbm_func.sdc rbm_shift.sdc rbm_model.sdc $(foreach corner,$(VIEWS_CORNERS),rbm_$(corner).lib))

$(VIEWS_LAYOUT) &: $(VIEWS_STAMP) $(VIEWS_SOURCE) $(VIEWS_SPEF) flow/views.tcl $(VIEWS_COMMON)
	$(call laypnr_views,flow/views.tcl,layout)

$(VIEWS_DIR)/rbm_func.sdc $(VIEWS_DIR)/rbm_model.sdc &: $(VIEWS_STAMP) $(VIEWS_SOURCE) $(VIEWS_SPEF) flow/views_sdc.tcl $(VIEWS_COMMON) $(SDC_FILE) $(SIGNOFF_SDC_HELPER)
	$(call laypnr_views,flow/views_sdc.tcl,sdc_func,RBM_VIEWS_MODE=func)

$(VIEWS_DIR)/rbm_shift.sdc: $(VIEWS_STAMP) $(VIEWS_SOURCE) $(VIEWS_SPEF) flow/views_sdc.tcl $(VIEWS_COMMON) $(SDC_FILE) $(SIGNOFF_SDC_HELPER)
	$(call laypnr_views,flow/views_sdc.tcl,sdc_shift,RBM_VIEWS_MODE=shift)

$(VIEWS_DIR)/rbm_%.lib: $(VIEWS_STAMP) $(VIEWS_DIR)/rbm_model.sdc $(VIEWS_SOURCE) $(VIEWS_SPEF) flow/views_timing.tcl $(VIEWS_COMMON)
	$(call laypnr_views,flow/views_timing.tcl,timing_$*,RBM_VIEWS_CORNER=$*)
