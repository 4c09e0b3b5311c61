# Haslemere-FDB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Date the built stages by their inputs' content, once per make run
ifeq ($(MAKELEVEL),0)
RESTAMP := $(shell python3 scripts/restamp.py 1>&2)
endif

include flow/flow.mk

SIGNOFF_OUT = build/signoff-runs

.PHONY: all bench model lint picture ci ci-function ci-physical ci-bench ci-mutants ci-flow ci-early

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

# Run what CI runs: the function checks and the physical checks side by side
# Make stops at the first failing step, so reaching the last line means that all eight passed
ci:
	$(MAKE) -j 2 ci-function ci-physical
	@echo "ci: bench top, bench slice, mutants, slice placement, floorplan check, its failure case, early slice, early top"
	@echo "8 passed, 0 failed"

ci-function: ci-bench ci-mutants

ci-physical: ci-flow ci-early

ci-bench:
	signoff run signoff/fdb_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/fdb_top.bench
	signoff run signoff/fdb_slice.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/fdb_slice.bench

ci-mutants: ci-bench
	signoff run signoff/fdb_slice.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/fdb_slice.mutants

# The slice through placement: global placement stops on an unconstrained endpoint, an unmatched constraint,
# an illegal macro or an unconnected supply. Then the floorplan check on the legal placement, and its
# deliberate failure.
ci-flow: place-slice
	$(MAKE) check-floorplan-slice
	BAD_SOURCE=$(SLICE_BUILD)/3_3_detail_place.odb tests/check_floorplan_fails.sh

# The constraints of both levels, the top's on its netlist
ci-early: ci-flow
	$(MAKE) synth-top
	signoff run signoff/fdb_slice.toml --early $(SLICE_BUILD)/3_3_detail_place.odb -j 4 --out $(SIGNOFF_OUT)/fdb_slice.early
	signoff run signoff/fdb_top.toml --early $(TOP_BUILD)/synth/fdb_top.v -j 4 --out $(SIGNOFF_OUT)/fdb_top.early

# Draw the placed slice and top side by side into runs/layout.png
picture: $(SLICE_BUILD)/3_3_detail_place.odb $(TOP_BUILD)/3_3_detail_place.odb
	DB=$(SLICE_BUILD)/3_3_detail_place.odb OUT=build/layout_slice.csv openroad -exit -no_splash scripts/layout_dump.tcl
	DB=$(TOP_BUILD)/3_3_detail_place.odb OUT=build/layout_top.csv openroad -exit -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py runs/layout.png 480 build/layout_slice.csv build/layout_top.csv
