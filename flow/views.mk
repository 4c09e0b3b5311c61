# Hand-off views of the slice and the whole block

# VIEWS_BUILD holds the levels' final files and the slice's views, and can
# point at a kept build. Every session runs on one thread.
VIEWS_BUILD   ?= build
VIEWS_OUT     ?= build/views
VIEWS_CORES    = 1
VIEWS_CORNERS  = slow fast typical
VIEWS_SLICE_SOURCE = $(VIEWS_BUILD)/fdb_slice
VIEWS_TOP_SOURCE   = $(VIEWS_BUILD)/fdb_top
VIEWS_SLICE        = $(VIEWS_OUT)/fdb_slice
VIEWS_TOP          = $(VIEWS_OUT)/fdb_top
VIEWS_SCRIPTS      = scripts/views/handoff_sdc.tcl scripts/views/check_sdc.tcl scripts/views/modes.py

# Modes as the sign-off configurations list them
VIEWS_SLICE_MODES := $(shell python3 scripts/views/modes.py signoff/fdb_slice.toml)
VIEWS_TOP_MODES   := $(shell python3 scripts/views/modes.py signoff/fdb_top.toml)

# Sessions in the platform's environment, with their logs beside the views
VIEWS_RUN_SLICE = $(ORFS_SLICE) NUM_CORES=$(VIEWS_CORES) WORK_HOME=$(abspath $(VIEWS_OUT))/work/fdb_slice run
VIEWS_RUN_TOP   = $(ORFS_TOP) NUM_CORES=$(VIEWS_CORES) WORK_HOME=$(abspath $(VIEWS_OUT))/work/fdb_top run

.PHONY: views views-slice-handoff views-top

# Slice: abstract and timing views from flow/abstract.tcl, layout, netlist and parasitics
VIEWS_SLICE_FROM_VIEWS = $(VIEWS_SLICE)/fdb_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/fdb_slice_$(corner).lib)
VIEWS_SLICE_FROM_FINAL = $(VIEWS_SLICE)/fdb_slice.gds $(VIEWS_SLICE)/fdb_slice.v \
                         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/fdb_slice_$(corner).spef)
VIEWS_SLICE_SDC = $(foreach mode,$(VIEWS_SLICE_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/fdb_slice_$(mode)_$(corner).sdc))
VIEWS_SLICE_FILES = $(VIEWS_SLICE_FROM_VIEWS) $(VIEWS_SLICE_FROM_FINAL) $(VIEWS_SLICE_SDC)
views-slice-handoff: $(VIEWS_SLICE_FILES)

$(VIEWS_SLICE_FROM_VIEWS): $(VIEWS_SLICE)/%: $(VIEWS_SLICE_SOURCE)/views/%
	mkdir -p $(dir $@)
	cp $< $@
	python3 scripts/restamp.py record $@ $^

$(VIEWS_SLICE_FROM_FINAL): $(VIEWS_SLICE)/%: $(VIEWS_SLICE_SOURCE)/final/%
	mkdir -p $(dir $@)
	cp $< $@
	python3 scripts/restamp.py record $@ $^

# Slice SDC of each mode and corner, read back before it is kept
$(VIEWS_SLICE_SDC): $(VIEWS_SLICE)/fdb_slice_%.sdc: $(VIEWS_SLICE_SOURCE)/final/fdb_slice.odb $(VIEWS_SLICE_SOURCE)/final/fdb_slice.v \
                    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_SOURCE)/final/fdb_slice_$(corner).spef) \
                    $(VIEWS_SCRIPTS) signoff/fdb_slice.toml $(wildcard constraints/fdb_slice_*.sdc) constraints/fdb_slice_budget.tcl
	$(VIEWS_RUN_SLICE) RUN_SCRIPT=$(CURDIR)/scripts/views/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_CONFIG=signoff/fdb_slice.toml \
	  VIEW_FINAL=$(abspath $(VIEWS_SLICE_SOURCE)/final) VIEW_OUTPUT=$(abspath $@)
	python3 scripts/restamp.py record $@ $^

# Top: the whole block's abstract and timing views, each slice inside it from its hand-off Liberty
VIEWS_TOP_MODEL = $(VIEWS_TOP)/fdb_top.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/fdb_top_$(corner).lib)
VIEWS_TOP_FROM_FINAL = $(VIEWS_TOP)/fdb_top.gds $(VIEWS_TOP)/fdb_top.v \
                       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/fdb_top_$(corner).spef)
VIEWS_TOP_SDC = $(foreach mode,$(VIEWS_TOP_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/fdb_top_$(mode)_$(corner).sdc))
VIEWS_TOP_FILES = $(VIEWS_TOP_MODEL) $(VIEWS_TOP_FROM_FINAL) $(VIEWS_TOP_SDC)
VIEWS_TOP_INPUTS = $(VIEWS_TOP_SOURCE)/final/fdb_top.odb $(VIEWS_TOP_SOURCE)/final/fdb_top.v \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_SOURCE)/final/fdb_top_$(corner).spef $(VIEWS_SLICE)/fdb_slice_$(corner).lib) \
                   signoff/fdb_top.toml signoff/fdb_top_common.toml constraints/fdb_top_func.sdc constraints/fdb_top_shift.sdc constraints/fdb_top_common.sdc
views-top: $(VIEWS_TOP_FILES)

$(VIEWS_TOP_MODEL) &: $(VIEWS_TOP_INPUTS) scripts/views/block_model.tcl scripts/views/modes.py
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_RUN_TOP) RUN_SCRIPT=$(CURDIR)/scripts/views/block_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner \
	    VIEW_CORNER=$$corner VIEW_MODE=$(firstword $(VIEWS_TOP_MODES)) VIEW_CONFIG=signoff/fdb_top.toml \
	    VIEW_FINAL=$(abspath $(VIEWS_TOP_SOURCE)/final) VIEW_OUTPUT_DIR=$(abspath $(VIEWS_TOP)) \
	    VIEW_MACRO_LIBS=$(abspath $(VIEWS_SLICE))/fdb_slice_$$corner.lib || exit 1; \
	done
	for view in $(VIEWS_TOP_MODEL); do python3 scripts/restamp.py record $$view $^; done

$(VIEWS_TOP_FROM_FINAL): $(VIEWS_TOP)/%: $(VIEWS_TOP_SOURCE)/final/%
	mkdir -p $(dir $@)
	cp $< $@
	python3 scripts/restamp.py record $@ $^

# Top SDC of each mode and corner, read back with the slice's Liberty of that corner
$(VIEWS_TOP_SDC): $(VIEWS_TOP)/fdb_top_%.sdc: $(VIEWS_TOP_INPUTS) $(VIEWS_SCRIPTS)
	$(VIEWS_RUN_TOP) RUN_SCRIPT=$(CURDIR)/scripts/views/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_CONFIG=signoff/fdb_top.toml \
	  VIEW_FINAL=$(abspath $(VIEWS_TOP_SOURCE)/final) VIEW_OUTPUT=$(abspath $@) \
	  VIEW_MACRO_LIBS=$(abspath $(VIEWS_SLICE))/fdb_slice_$(lastword $(subst _, ,$*)).lib
	python3 scripts/restamp.py record $@ $^

# Manifest of both levels
views: $(VIEWS_OUT)/MANIFEST.tsv

$(VIEWS_OUT)/MANIFEST.tsv: $(VIEWS_SLICE_FILES) $(VIEWS_TOP_FILES) scripts/views/manifest.py
	python3 scripts/views/manifest.py $(VIEWS_OUT) $(VIEWS_BUILD)
	python3 scripts/restamp.py record $@ $^
