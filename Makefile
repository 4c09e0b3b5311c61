# Haslemere-FDB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk

SIGNOFF_OUT = build/signoff-runs

.PHONY: all bench model lint ci ci-bench ci-mutants ci-flow ci-early clean-signoff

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

# Run what CI runs
ci: ci-bench ci-mutants ci-flow ci-early

ci-bench:
	signoff run signoff/fdb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/fdb_top.bench
	signoff run signoff/fdb_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/fdb_slice.bench

ci-mutants:
	signoff run signoff/fdb_slice.toml --only mutants --out $(SIGNOFF_OUT)/fdb_slice.mutants

ci-flow: global-place-slice
	scripts/check_floorplan.sh

ci-early: global-place-slice synth-top
	signoff run signoff/fdb_slice.toml --early $(SLICE_BUILD)/3_2_resize.odb --out $(SIGNOFF_OUT)/fdb_slice.early
	signoff run signoff/fdb_top.toml --early $(TOP_BUILD)/synth.v --out $(SIGNOFF_OUT)/fdb_top.early
