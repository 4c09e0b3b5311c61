# Physical flow through placement

# Cells kept out of synthesis
# The list goes on make's command line because the platform overwrites it.
# DFFHQx4 has no scan twin, and the RVT library is read only for the port
# driver of the constraints.
FLOW_NUM_CORES ?= 4
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_NUM_CORES) \
                  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_SLICE      = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fdb_slice/config.mk
ORFS_TOP        = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/fdb_top/config.mk
SLICE_BUILD     = build/fdb_slice
TOP_BUILD       = build/fdb_top
SLICE_RESULTS   = $(SLICE_BUILD)/orfs/results/asap7/fdb_slice/base
TOP_RESULTS     = $(TOP_BUILD)/orfs/results/asap7/fdb_top/base
RTL_DIR        ?= $(CURDIR)/rtl
RTL_SOURCES     = $(wildcard $(RTL_DIR)/*.sv)
FLOW_COMMON     = flow/common.tcl
SLICE_ABSTRACT_SOURCE ?= final/fdb_slice.odb

.PHONY: synth-slice floorplan-slice global-place-slice place-slice abstract-slice synth-top floorplan-top place-top \
        check-floorplan-slice check-floorplan-top

# Slice synthesis
synth-slice: $(SLICE_BUILD)/synth/fdb_slice.v

$(SLICE_RESULTS)/1_2_yosys.v: $(RTL_SOURCES) flow/fdb_slice/config.mk constraints/fdb_slice_func.sdc constraints/fdb_slice_common.sdc
	rm -f $(SLICE_RESULTS)/1_* $(SLICE_BUILD)/orfs/logs/asap7/*/base/1_*
	$(ORFS_SLICE) -j1 synth
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/synth/fdb_slice.v: $(SLICE_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $< $@
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count
	python3 scripts/restamp.py record $@ $^

# Slice floorplan, pins, power grid, spare cells and scan swap
floorplan-slice: $(SLICE_BUILD)/2_5_scan.odb

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/synth/fdb_slice.v flow/fdb_slice/floorplan.tcl $(FLOW_COMMON)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/fdb_slice/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/2_2_pins.odb: $(SLICE_BUILD)/2_1_floorplan.odb flow/fdb_slice/pins.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/fdb_slice/pins.tcl RUN_LOG_NAME_STEM=2_2_pins
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/2_3_pdn.odb: $(SLICE_BUILD)/2_2_pins.odb flow/fdb_slice/pdn.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/fdb_slice/pdn.tcl RUN_LOG_NAME_STEM=2_3_pdn
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/2_4_spares.odb: $(SLICE_BUILD)/2_3_pdn.odb flow/spare_cells.tcl flow/fdb_slice/spare_plan.tcl $(FLOW_COMMON)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/spare_cells.tcl RUN_LOG_NAME_STEM=2_4_spares
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/2_5_scan.odb: $(SLICE_BUILD)/2_4_spares.odb flow/scan_swap.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_5_scan
	python3 scripts/restamp.py record $@ $^

# Slice placement
# CI stops at global-place-slice, whose stage runs the placement checks.
global-place-slice: $(SLICE_BUILD)/3_2_resize.odb
place-slice: $(SLICE_BUILD)/3_3_detail_place.odb

$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_BUILD)/2_5_scan.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/global_place.tcl RUN_LOG_NAME_STEM=3_1_global_place
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/3_2_resize.odb: $(SLICE_BUILD)/3_1_global_place.odb flow/resize.tcl flow/placement_checks.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/resize.tcl RUN_LOG_NAME_STEM=3_2_resize
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/3_3_detail_place.odb: $(SLICE_BUILD)/3_2_resize.odb flow/detail_place.tcl flow/fences.tcl
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/detail_place.tcl RUN_LOG_NAME_STEM=3_3_detail_place
	python3 scripts/restamp.py record $@ $^

# Slice abstract and timing views, one session a corner
SLICE_VIEWS = $(SLICE_BUILD)/views/fdb_slice.lef $(foreach corner,slow fast typical,$(SLICE_BUILD)/views/fdb_slice_$(corner).lib)
abstract-slice: $(SLICE_VIEWS)

$(SLICE_VIEWS) &: $(SLICE_BUILD)/$(SLICE_ABSTRACT_SOURCE) flow/abstract.tcl constraints/fdb_slice_budget.tcl \
                   constraints/fdb_slice_common.sdc constraints/fdb_slice_func.sdc
	for corner in slow fast typical; do \
	  $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=4_abstract_$$corner \
	    VIEW_CORNER=$$corner ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) || exit 1; \
	done
	for view in $(SLICE_VIEWS); do python3 scripts/restamp.py record $$view $^; done

# Top synthesis, with the slice as a black box from its timing view
synth-top: $(TOP_BUILD)/synth/fdb_top.v

$(TOP_RESULTS)/1_2_yosys.v: $(RTL_SOURCES) $(SLICE_VIEWS) flow/fdb_top/config.mk constraints/fdb_top_func.sdc constraints/fdb_top_common.sdc
	rm -f $(TOP_RESULTS)/1_* $(TOP_BUILD)/orfs/logs/asap7/*/base/1_*
	$(ORFS_TOP) -j1 synth
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/synth/fdb_top.v: $(TOP_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $< $@
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count
	python3 scripts/restamp.py record $@ $^

# Top floorplan, pins, power grid, spare cells and scan swap
floorplan-top: $(TOP_BUILD)/2_5_scan.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth/fdb_top.v flow/fdb_top/floorplan.tcl flow/fdb_top/fence.tcl $(FLOW_COMMON)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/fdb_top/pins.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/pins.tcl RUN_LOG_NAME_STEM=2_2_pins
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_pins.odb flow/fdb_top/pdn.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/pdn.tcl RUN_LOG_NAME_STEM=2_3_pdn
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/2_4_spares.odb: $(TOP_BUILD)/2_3_pdn.odb flow/spare_cells.tcl flow/fdb_top/spare_plan.tcl $(FLOW_COMMON)
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/spare_cells.tcl RUN_LOG_NAME_STEM=2_4_spares
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/2_5_scan.odb: $(TOP_BUILD)/2_4_spares.odb flow/scan_swap.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_5_scan
	python3 scripts/restamp.py record $@ $^

# Top placement
place-top: $(TOP_BUILD)/3_3_detail_place.odb

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_5_scan.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/global_place.tcl RUN_LOG_NAME_STEM=3_1_global_place
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/3_2_resize.odb: $(TOP_BUILD)/3_1_global_place.odb flow/resize.tcl flow/placement_checks.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/resize.tcl RUN_LOG_NAME_STEM=3_2_resize
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/3_3_detail_place.odb: $(TOP_BUILD)/3_2_resize.odb flow/detail_place.tcl flow/fences.tcl
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/detail_place.tcl RUN_LOG_NAME_STEM=3_3_detail_place
	python3 scripts/restamp.py record $@ $^

# Floorplan and scan check of a placed level
CHECK_STAGE ?= 3_3_detail_place
check-floorplan-slice: $(SLICE_BUILD)/$(CHECK_STAGE).odb
	CHECK_LEVEL=fdb_slice CHECK_ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_BUILD)/$(CHECK_STAGE).odb
	CHECK_LEVEL=fdb_top CHECK_ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# Clock tree, routing and hand-off of each level
include flow/slice_backend.mk
include flow/top_backend.mk
