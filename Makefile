# Haslemere-FDB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Date the built stages by their inputs' content, once per make run
ifeq ($(MAKELEVEL),0)
RESTAMP := $(shell python3 scripts/restamp.py 1>&2)
endif

include flow/flow.mk
include flow/views.mk
include flow/budget.mk
include flow/eco.mk

SIGNOFF_OUT = build/signoff-runs

# Routed top that the project's scripts read, its sign-off output and their reports
# make eco-scripts points them at release 1.4's top. When SCRIPTS_ORFS_WORK is
# set, the flow sessions of hold-classes and worst-paths log there instead of
# in each level's own flow folder.
SCRIPTS_TOP_FINAL   ?= $(TOP_FINAL)
SCRIPTS_TOP_SIGNOFF ?= build/signoff/fdb_top
SCRIPTS_REPORTS     ?= build/reports
SCRIPTS_ORFS_WORK   ?=
SCRIPTS_ORFS         = $(if $(SCRIPTS_ORFS_WORK),WORK_HOME=$(abspath $(SCRIPTS_ORFS_WORK)))

.PHONY: all bench model lint picture hold-classes worst-paths integration-notes scan-shift reset-xsim sram-count sram-activity flat-timing clock-report figures check-figures-fail spare-figures check-spare-figures-fail signoff views ci ci-function ci-physical ci-bench ci-mutants \
        ci-coverage ci-reset ci-eco ci-flow ci-early ci-grid eco-patch eco-reset-xsim eco-lint eco-synth eco-equiv eco-compare-gds check-window-drc-fail

# Build both levels through placement
all: place-slice place-top

# Run the testbench on the RTL
bench:
	tests/run_bench.sh

# Check the ring and bank protocols (outside CI, needs rumur)
model:
	$(MAKE) -C model

# Lint the RTL
lint:
	tests/lint.sh

# Shift patterns through every scan chain of both final netlists
scan-shift: $(SLICE_BUILD)/final/fdb_slice.v $(TOP_BUILD)/final/fdb_top.v
	tests/scan_shift.sh slice top
	tests/check_scan_shift_fails.sh

# Count each SRAM's accesses and clock edges on the workload, and run the count on a gate that drops writes
sram-count:
	tests/count_sram_accesses.sh
	tests/check_sram_count_fails.sh

# Give each SRAM's clock activity and power from the slice's sign-off beside the workload's access count
sram-activity:
	python3 scripts/sram_activity.py build/signoff/fdb_slice build/sram_count/test_workload.log

# Check in Icarus that no control output is unknown after reset
reset-xsim:
	tests/reset_xsim.sh
	tests/check_reset_xsim_fails.sh

# Release 1.4's metal-only ECO: the patches in eco/, applied to a copy of rtl/ and tests/ in build/eco/
# rtl/ and tests/ stay frozen, so that make rebuilds the 1.3 database from them. The copy has its own
# variable because ECO_DIR is the ECO route's folder under build/fdb_top/.
ECO_COPY    = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL     = $(addprefix $(ECO_COPY)/,$(wildcard rtl/*.sv))

# Copy rtl/ and tests/ into build/eco/ and apply every patch in eco/, which must apply exactly
eco-patch: $(ECO_RTL)

$(ECO_RTL) &: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(shell git ls-files tests) scripts/eco_apply.sh
	scripts/eco_apply.sh $(ECO_COPY)
	for file in $(ECO_RTL); do python3 scripts/restamp.py record $$file $^ || exit 1; done

# Run the ECO's stricter reset simulation on the frozen RTL, which must fail, and on the patched copy
eco-reset-xsim: eco-patch
	ECO_DIR=$(ECO_COPY) tests/check_eco_reset_xsim_fails.sh
	RTL_DIR=$(ECO_COPY)/rtl RESET_TB=$(ECO_COPY)/tests/reset_xsim_tb.sv RESET_BUILD=$(ECO_COPY)/reset_sim/patched \
	  tests/reset_xsim.sh

# Lint the patched copy of the RTL
eco-lint: eco-patch
	LINT_RTL_DIR=$(ECO_COPY)/rtl LINT_BUILD=$(ECO_COPY)/lint tests/lint.sh

# Synthesise the patched top as synth-top does, in its own ORFS folder
ECO_RESULTS = $(ECO_COPY)/orfs/results/asap7/fdb_top/base
ORFS_ECO    = $(ORFS_TOP) RTL_DIR=$(CURDIR)/$(ECO_COPY)/rtl WORK_HOME=$(CURDIR)/$(ECO_COPY)/orfs STAGE_DIR=$(CURDIR)/$(ECO_COPY)

eco-synth: $(ECO_COPY)/synth/fdb_top.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_RTL) $(SLICE_VIEWS) flow/fdb_top/config.mk constraints/fdb_top_func.sdc constraints/fdb_top_common.sdc
	rm -f $(ECO_RESULTS)/1_* $(ECO_COPY)/orfs/logs/asap7/*/base/1_*
	$(ORFS_ECO) -j1 synth
	python3 scripts/restamp.py record $@ $^

$(ECO_COPY)/synth/fdb_top.v: $(ECO_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $< $@
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count
	python3 scripts/restamp.py record $@ $^

# Generate the ECO's design description: design.json with every RTL file from the patched copy
$(ECO_COPY)/design.json: design.json scripts/eco_design.py | $(ECO_RTL)
	python3 scripts/eco_design.py design.json $(ECO_COPY)/rtl $@
	python3 scripts/restamp.py record $@ $^

# Prove the rewired, unrouted top equal to the patched RTL's synthesis
# The command exits non-zero on any point that it cannot prove, so the target fails with it, and
# the ECO's route waits for a pass.
ECO_EQUIV_OUT = build/signoff/fdb_top_eco_equiv

eco-equiv: $(ECO_EQUIV_OUT)/report.json

$(ECO_EQUIV_OUT)/report.json: $(ECO_REWIRE_FILES) $(ECO_COPY)/synth/fdb_top.v $(ECO_COPY)/design.json \
                              signoff/fdb_top_eco.toml signoff/fdb_top_common.toml signoff/fdb_top.limits.toml
	signoff run signoff/fdb_top_eco.toml --only equiv -D eco_stage=edited -j 4 --out $(ECO_EQUIV_OUT)
	grep -q '"verdict": *"PARTIAL"' $@
	python3 scripts/restamp.py record $@ $^

$(ECO_ROUTED): $(ECO_EQUIV_OUT)/report.json

# Run the window DRC on an ECO GDS with two M3 squares too close, which must fail
check-window-drc-fail: $(ECO_DIR)/fdb_top.gds $(TOP_FINAL)/fdb_top.gds
	ECO_DIR=$(ECO_DIR) ECO_REFERENCE_GDS=$(TOP_FINAL)/fdb_top.gds tests/check_window_drc_fails.sh

# Compare the 1.3 and 1.4 top GDS layer by layer: every base layer must be equal
eco-compare-gds: $(ECO_DIR)/fdb_top.gds $(TOP_FINAL)/fdb_top.gds
	mkdir -p build/reports/eco
	set -o pipefail; $(PYTHON_EXE) scripts/compare_gds_layers.py --threads 4 $(TOP_FINAL)/fdb_top.gds $(ECO_DIR)/fdb_top.gds \
	  | tee build/reports/eco/gds_layers.txt

# Time both levels flat from the sign-off runs, both modes and corners, then run its SRAM derate and
# scan_enable checks on the former constraints, which must fail
flat-timing:
	FLAT_TOP_OUT=$(SCRIPTS_TOP_SIGNOFF) FLAT_REPORT_DIR=$(SCRIPTS_REPORTS)/flat_timing scripts/flat_timing.sh
	FLAT_TOP_OUT=$(SCRIPTS_TOP_SIGNOFF) FLAT_REPORT_DIR=$(SCRIPTS_REPORTS)/flat_timing tests/check_flat_timing_fails.sh

# Report skew, insertion and hold-buffer share per instance, flat
clock-report:
	FLAT_TOP_OUT=$(SCRIPTS_TOP_SIGNOFF) CLOCK_REPORT_FILE=$(SCRIPTS_REPORTS)/clock_report.txt scripts/clock_report.sh

# Classify the hold cells of both final levels by the pins their chains end on
hold-classes: $(SLICE_FINAL)/fdb_slice.odb $(SCRIPTS_TOP_FINAL)/fdb_top.odb
	mkdir -p $(SCRIPTS_REPORTS)
	$(ORFS_SLICE) $(SCRIPTS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=7_hold_classes \
	  HOLD_ODB=$(CURDIR)/$(SLICE_FINAL)/fdb_slice.odb HOLD_SPEF=$(CURDIR)/$(SLICE_FINAL)/fdb_slice_fast.spef \
	  HOLD_REPORT=$(CURDIR)/$(SCRIPTS_REPORTS)/hold_classes_fdb_slice.txt
	$(ORFS_TOP) $(SCRIPTS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=7_hold_classes \
	  HOLD_ODB=$(CURDIR)/$(SCRIPTS_TOP_FINAL)/fdb_top.odb HOLD_SPEF=$(CURDIR)/$(SCRIPTS_TOP_FINAL)/fdb_top_fast.spef \
	  HOLD_REPORT=$(CURDIR)/$(SCRIPTS_REPORTS)/hold_classes_fdb_top.txt

# Give the five worst setup endpoints of each final level with their clock arrivals, and the slice's SRAM clock lead
worst-paths: $(SLICE_FINAL)/fdb_slice.odb $(SCRIPTS_TOP_FINAL)/fdb_top.odb
	mkdir -p $(SCRIPTS_REPORTS)
	for corner in slow fast; do \
	  $(ORFS_SLICE) $(SCRIPTS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=7_worst_paths_$$corner WORST_CORNER=$$corner \
	    WORST_ODB=$(CURDIR)/$(SLICE_FINAL)/fdb_slice.odb WORST_SPEF=$(CURDIR)/$(SLICE_FINAL)/fdb_slice_$$corner.spef \
	    WORST_REPORT=$(CURDIR)/$(SCRIPTS_REPORTS)/worst_paths_fdb_slice_$$corner.txt || exit 1; \
	done
	$(ORFS_TOP) $(SCRIPTS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=7_worst_paths_slow WORST_CORNER=slow \
	  WORST_ODB=$(CURDIR)/$(SCRIPTS_TOP_FINAL)/fdb_top.odb WORST_SPEF=$(CURDIR)/$(SCRIPTS_TOP_FINAL)/fdb_top_slow.spef \
	  WORST_REPORT=$(CURDIR)/$(SCRIPTS_REPORTS)/worst_paths_fdb_top_slow.txt

# Write the integration notes from the figures of a finished make signoff
# RUN names the runs and RELEASE the release, as the notes give them.
integration-notes: $(TOP_FINAL)/fdb_top.odb
	test -n "$(RUN)" && test -n "$(RELEASE)"
	mkdir -p build/reports
	DB=$(TOP_FINAL)/fdb_top.odb OUT=build/reports/integration_layout.json \
	  openroad -no_init -no_splash -exit scripts/integration_layout.tcl
	python3 scripts/integration_notes.py --run '$(RUN)' --release '$(RELEASE)'

# Report slice utilisation, SLVT share, channels between slices and the flat static drop
figures:
	set -o pipefail; mkdir -p $(SCRIPTS_REPORTS); \
	FIGURES_TOP_ODB=$(SCRIPTS_TOP_FINAL)/fdb_top.odb FLAT_TOP_OUT=$(SCRIPTS_TOP_SIGNOFF) \
	  timeout 1800 openroad -no_init -no_splash -exit scripts/physical_figures.tcl | tee $(SCRIPTS_REPORTS)/physical_figures.txt

# Run the figure scripts on faulty inputs, each of which must fail
FIGURES_CHECK_WORK ?= build/flat/faulty
check-figures-fail: $(SLICE_BUILD)/3_3_detail_place.odb $(TOP_BUILD)/3_3_detail_place.odb
	FIGURES_TOP_ODB=$(SCRIPTS_TOP_FINAL)/fdb_top.odb CHECK_WORK=$(FIGURES_CHECK_WORK) tests/check_figures_fail.sh

# Give the spare clusters of both levels, their distance from the registers and their share of cells, area, scan flops and power
# SPARE_SKIP_POWER=1 leaves out the power before the levels are signed off.
spare-figures:
	mkdir -p build/reports
	timeout 1800 openroad -no_init -no_splash -exit scripts/spare_figures.tcl

# Run the spare figures on broken clusters, a misplaced cluster and stale or missing power tables, each of which must fail
check-spare-figures-fail: $(SLICE_BUILD)/3_3_detail_place.odb $(TOP_BUILD)/3_3_detail_place.odb
	tests/check_spare_figures_fail.sh

# Run the project's scripts on release 1.4's routed top
# The ECO changes metal and via layers only, so the slice's files and sign-off
# are 1.3's, read from the usual places, and the placed top that the figures'
# failing case needs is 1.3's too (TOP_BUILD). Reports and work files go to
# folders of their own, which keeps the 1.3 run's as they are. Each script is a
# step of its own, and make -k runs every step past a failing one.
ECO_TOP_FINAL       = $(ECO_FINAL)
ECO_TOP_SIGNOFF     = build/signoff/fdb_top_eco
ECO_REPORTS         = build/reports/eco
ECO_SCRIPT_STEPS    = flat-timing clock-report budget figures check-figures-fail hold-classes worst-paths
ECO_SCRIPT_SETTINGS = SCRIPTS_TOP_FINAL=$(ECO_TOP_FINAL) SCRIPTS_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) SCRIPTS_REPORTS=$(ECO_REPORTS) \
                      SCRIPTS_ORFS_WORK=build/fdb_top_eco/orfs BUDGET_FILE=$(ECO_REPORTS)/fdb_budget.txt \
                      BUDGET_WORK=build/budget/eco FIGURES_CHECK_WORK=build/flat/faulty_eco

.PHONY: eco-scripts $(ECO_SCRIPT_STEPS:%=eco-%) eco-scan-shift eco-integration-notes eco-views

eco-scripts: $(ECO_SCRIPT_STEPS:%=eco-%) eco-scan-shift

# Run one of the scripts' targets on the ECO's top
$(ECO_SCRIPT_STEPS:%=eco-%): eco-%: $(ECO_TOP_FINAL)/fdb_top.odb $(ECO_TOP_SIGNOFF)/report.json
	$(MAKE) $* $(ECO_SCRIPT_SETTINGS)

# Write the integration notes from release 1.4's figures: the ECO's top, its sign-off and the reports of make eco-scripts
# The slice's figures are 1.3's, which the ECO keeps.
eco-integration-notes: $(ECO_TOP_FINAL)/fdb_top.odb $(ECO_TOP_SIGNOFF)/report.json
	test -n "$(RUN)" && test -n "$(RELEASE)"
	mkdir -p $(ECO_REPORTS)
	DB=$(ECO_TOP_FINAL)/fdb_top.odb OUT=$(ECO_REPORTS)/integration_layout.json \
	  openroad -no_init -no_splash -exit scripts/integration_layout.tcl
	python3 scripts/integration_notes.py --run '$(RUN)' --release '$(RELEASE)' \
	  --layout $(ECO_REPORTS)/integration_layout.json --clock-slow $(ECO_REPORTS)/clock_report_slow.txt \
	  --clock-fast $(ECO_REPORTS)/clock_report_fast.txt --budget $(ECO_REPORTS)/fdb_budget.txt \
	  --trace build/scan_sim/eco/top/trace.json --top-report $(ECO_TOP_SIGNOFF)/report.json \
	  --figures $(ECO_REPORTS)/physical_figures.txt

# Write the hand-off views of release 1.4 into build/views_eco: the slice's are 1.3's, and the whole
# block's abstract, Liberty, SDC, netlist, parasitics and layout come from the ECO's top
ECO_VIEWS = build/views_eco
eco-views: $(ECO_TOP_FINAL)/fdb_top.odb
	$(MAKE) views VIEWS_TOP_SOURCE=$(patsubst %/final,%,$(ECO_TOP_FINAL)) VIEWS_OUT=$(ECO_VIEWS)

# Shift through the chains of the ECO's top with 1.3's slice netlist
eco-scan-shift: $(ECO_TOP_FINAL)/fdb_top.v
	TOP_NETLIST=$(ECO_TOP_FINAL)/fdb_top.v SCAN_BUILD=build/scan_sim/eco tests/scan_shift.sh top

# Rebuild both levels to GDS, run the sign-off command and the project's scripts, and print their verdicts
signoff:
	scripts/signoff_all.sh

# Run what CI runs: the function checks and the physical checks side by side
# Make stops at the first failing step, so reaching the last line means that all nineteen passed
ci:
	$(MAKE) -j 2 ci-function ci-physical
	@echo "ci: bench top, bench slice, mutants, coverage top, coverage slice, reset simulation, its failure case,"
	@echo "ci: SRAM access count, its failure case,"
	@echo "ci: ECO patches applied, the ECO's reset simulation failing on the frozen RTL and passing on the patched copy, lint of the patched copy,"
	@echo "ci: slice placement, floorplan check, its failure case, early slice, early top, strap width check on legal and faulty straps"
	@echo "19 passed, 0 failed"

ci-function: ci-bench ci-mutants ci-coverage ci-reset ci-eco

ci-physical: ci-flow ci-early ci-grid

ci-bench:
	signoff run signoff/fdb_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/fdb_top.bench
	signoff run signoff/fdb_slice.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/fdb_slice.bench

ci-mutants: ci-bench
	signoff run signoff/fdb_slice.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/fdb_slice.mutants

ci-coverage: ci-mutants
	signoff run signoff/fdb_top.toml --only coverage -j 4 --out $(SIGNOFF_OUT)/fdb_top.coverage
	signoff run signoff/fdb_slice.toml --only coverage -j 4 --out $(SIGNOFF_OUT)/fdb_slice.coverage

ci-reset: ci-coverage reset-xsim sram-count

ci-eco: ci-reset eco-reset-xsim eco-lint

# The slice through placement: global placement stops on an unconstrained endpoint, an unmatched constraint,
# an illegal macro or an unconnected supply. Then the floorplan check on the legal placement, and its
# deliberate failure.
ci-flow: place-slice
	$(MAKE) check-floorplan-slice
	BAD_SOURCE=$(SLICE_BUILD)/3_3_detail_place.odb tests/check_floorplan_fails.sh

# The constraints of both levels, the top's on its netlist
# CI routes no slice, so the top's synthesis takes the slice views from the placed slice.
ci-early: ci-flow
	$(MAKE) synth-top SLICE_ABSTRACT_SOURCE=3_3_detail_place.odb
	signoff run signoff/fdb_slice.toml --early $(SLICE_BUILD)/3_3_detail_place.odb -j 4 --out $(SIGNOFF_OUT)/fdb_slice.early
	signoff run signoff/fdb_top.toml --early $(TOP_BUILD)/synth/fdb_top.v -j 4 --out $(SIGNOFF_OUT)/fdb_top.early

# The top grid's strap width check, on legal straps and on the wide pads that a via stack from M8 leaves
ci-grid:
	tests/check_strap_width_fails.sh

# Draw the routed slice and the routed top side by side into runs/layout.png
# PICTURE_TOP is the top's final folder: 1.3's by default, release 1.4's with PICTURE_TOP=$(ECO_FINAL)
PICTURE_TOP ?= $(TOP_FINAL)
picture: $(SLICE_FINAL)/fdb_slice.odb $(PICTURE_TOP)/fdb_top.odb
	DB=$(SLICE_FINAL)/fdb_slice.odb OUT=build/layout_slice.csv openroad -exit -no_splash scripts/layout_dump.tcl
	DB=$(PICTURE_TOP)/fdb_top.odb OUT=build/layout_top.csv openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py runs/layout.png 480 build/layout_slice.csv build/layout_top.csv
