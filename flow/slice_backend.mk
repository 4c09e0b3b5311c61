# Slice flow from clock tree to hand-off views

# Every backend stage runs at eight threads, so that runs repeat exactly
SLICE_BACKEND_CORES = 8
ORFS_SLICE_BACKEND  = $(ORFS_SLICE) NUM_CORES=$(SLICE_BACKEND_CORES)
SLICE_FINAL         = $(SLICE_BUILD)/final
SLICE_CORNERS       = slow fast typical
SLICE_SDC           = constraints/fdb_slice_func.sdc constraints/fdb_slice_common.sdc constraints/fdb_slice_budget.tcl

.PHONY: cts-slice repair-slice global-route-slice route-slice trim-slice finish-slice views-slice

# Slice clock tree and its repair
cts-slice: $(SLICE_BUILD)/4_1_cts.odb
repair-slice: $(SLICE_BUILD)/4_2_repair.odb

$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_BUILD)/3_3_detail_place.odb flow/fdb_slice/clock_tree.tcl $(FLOW_COMMON) flow/backend.tcl $(SLICE_SDC)
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_slice/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/4_2_repair.odb: $(SLICE_BUILD)/4_1_cts.odb flow/cts_repair.tcl flow/scan_reorder.tcl flow/backend.tcl
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_repair
	python3 scripts/restamp.py record $@ $^

# Slice routing
# Extraction read the slice's worst hold path 6.5 ps below its global-route
# estimate (run 11), and flat timing reads hold inside a block 4 to 6 ps
# below the block alone, so the repair's hold margin covers both.
SLICE_ROUTE_HOLD_MARGIN = 12

# A net of 80 loads read 336 ps of slew at FF extracted, where its
# global-route estimate had passed it under 320 ps, so the repair there
# holds every net to 20% under the limit.
SLICE_ROUTE_SLEW_MARGIN = 20

global-route-slice: $(SLICE_BUILD)/5_1_grt.odb
route-slice: $(SLICE_BUILD)/5_2_route.odb

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_2_repair.odb flow/global_route.tcl flow/backend.tcl flow/fdb_slice/tie_split.tcl
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt \
	  ROUTE_HOLD_MARGIN=$(SLICE_ROUTE_HOLD_MARGIN) ROUTE_SLEW_MARGIN=$(SLICE_ROUTE_SLEW_MARGIN)
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_slice/tie_split.tcl RUN_LOG_NAME_STEM=5_1_tie_split
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb flow/detail_route.tcl
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	python3 scripts/restamp.py record $@ $^

# Slice hold trim on extracted parasitics
trim-slice: $(SLICE_BUILD)/5_3_trim.odb

$(SLICE_BUILD)/5_2_route.spef: $(SLICE_BUILD)/5_2_route.odb flow/extract.tcl
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_3_extract EXTRACT_STAGE=5_2_route
	python3 scripts/restamp.py record $@ $^

$(SLICE_BUILD)/5_3_trim.odb: $(SLICE_BUILD)/5_2_route.odb $(SLICE_BUILD)/5_2_route.spef flow/hold_trim.tcl flow/vt_swap.tcl flow/backend.tcl
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/hold_trim.tcl RUN_LOG_NAME_STEM=5_3_trim
	python3 scripts/restamp.py record $@ $^

# Slice fill, netlist, parasitics and GDS
SLICE_FINAL_FILES = $(SLICE_FINAL)/fdb_slice.odb $(SLICE_FINAL)/fdb_slice.def $(SLICE_FINAL)/fdb_slice.v \
                    $(SLICE_FINAL)/fdb_slice.sdc $(SLICE_FINAL)/fdb_slice.gds \
                    $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/fdb_slice_$(corner).spef)
finish-slice: $(SLICE_FINAL_FILES)

$(SLICE_FINAL_FILES) &: $(SLICE_BUILD)/5_3_trim.odb flow/finish.tcl
	$(ORFS_SLICE_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/finish.tcl RUN_LOG_NAME_STEM=6_finish \
	  ROUTED_STAGE=5_3_trim.odb FINAL_DIR=$(CURDIR)/$(SLICE_FINAL) FINAL_CORNERS='$(SLICE_CORNERS)'
	for file in $(SLICE_FINAL_FILES); do python3 scripts/restamp.py record $$file $^; done

# Slice clock latency, which the top's tree balances to
# It is read with the edge that the top's tree delivers at each slice clock
# pin, 32.4 ps at the slow corner in run 20.
SLICE_LATENCY        = $(SLICE_BUILD)/views/fdb_slice_clock_latency.txt
SLICE_CLOCK_PIN_SLEW = 32

# Slice hand-off views: abstract and timing views, with the netlist, SPEF and SDC beside them
SLICE_VIEW_COPIES = $(patsubst $(SLICE_FINAL)/%,$(SLICE_BUILD)/views/%,$(filter %.v %.sdc %.spef,$(SLICE_FINAL_FILES)))
views-slice: $(SLICE_VIEWS) $(SLICE_VIEW_COPIES) $(SLICE_LATENCY)

$(SLICE_VIEW_COPIES): $(SLICE_BUILD)/views/%: $(SLICE_FINAL)/%
	mkdir -p $(dir $@)
	cp $< $@
	python3 scripts/restamp.py record $@ $^


$(SLICE_LATENCY): $(SLICE_FINAL)/fdb_slice.odb $(SLICE_FINAL)/fdb_slice_slow.spef scripts/slice_latency.tcl scripts/register_latency.tcl $(SLICE_SDC)
	mkdir -p $(dir $@)
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/scripts/slice_latency.tcl RUN_LOG_NAME_STEM=6_latency \
	  FINAL_DIR=$(CURDIR)/$(SLICE_FINAL) LATENCY_FILE=$(CURDIR)/$@ CLOCK_PIN_SLEW=$(SLICE_CLOCK_PIN_SLEW)
	python3 scripts/restamp.py record $@ $^
