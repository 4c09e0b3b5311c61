# Top flow from clock tree to the assembled GDS

# Every backend stage runs at twelve threads, so that runs repeat. Two builds
# (runs 31 and 33) repeated up to global route, and their detailed routes
# wired some nets differently with equal cells and netlist.
TOP_BACKEND_CORES = 12
ORFS_TOP_BACKEND  = $(ORFS_TOP) NUM_CORES=$(TOP_BACKEND_CORES)
TOP_FINAL   = $(TOP_BUILD)/final
TOP_CORNERS = slow fast typical
TOP_SDC     = constraints/fdb_top_func.sdc constraints/fdb_top_common.sdc

# The repair stages read the functional SDC with the flow's guard bands, and
# the timing trim reads it with the setup guard bands for flat timing alone
TOP_GUARD_SDC = constraints/fdb_top_setup_guard.sdc
TOP_FLOW_SDC = constraints/fdb_top_flow.sdc $(TOP_GUARD_SDC)
TOP_TRIM_SDC = constraints/fdb_top_trim.sdc $(TOP_GUARD_SDC)
ORFS_TOP_REPAIR = $(ORFS_TOP_BACKEND) SDC_FILE=$(CURDIR)/$(firstword $(TOP_FLOW_SDC))

.PHONY: cts-top repair-top global-route-top route-top trim-top slew-eco-top eco-top finish-top

# Top clock tree and its repair
cts-top: $(TOP_BUILD)/4_1_cts.odb
repair-top: $(TOP_BUILD)/4_2_repair.odb

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_detail_place.odb $(SLICE_LATENCY) flow/fdb_top/clock_tree.tcl flow/fences.tcl flow/fdb_top/config.mk $(FLOW_COMMON) flow/backend.tcl
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/4_2_repair.odb: $(TOP_BUILD)/4_1_cts.odb flow/cts_repair.tcl flow/scan_reorder.tcl flow/backend.tcl flow/fdb_top/port_buffers.tcl $(TOP_SDC) $(TOP_FLOW_SDC)
	$(ORFS_TOP_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_repair
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/port_buffers.tcl RUN_LOG_NAME_STEM=4_2_port_buffers
	python3 scripts/restamp.py record $@ $^

# Top routing
# The long nets' wire sets their slew, and their extracted slew read up to
# 1.8 times the global route's estimate near the target (run 20), so nets
# whose pins span over 120 um are repaired again to 150 ps.
TOP_LONG_NET_SPAN     = 120
TOP_LONG_NET_SLEW     = 150

# The routed top read fast-corner hold up to 3.5 ps under the margin of its
# repair at global route (6 ps there, +2.5 ps signed off), and the target is
# 3 ps, so the repair holds 10 ps.
TOP_ROUTE_HOLD_MARGIN = 10

global-route-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_2_repair.odb flow/global_route.tcl flow/backend.tcl flow/fdb_top/long_nets.tcl \
                          flow/fences.tcl flow/fdb_top/trunk_rule.tcl $(TOP_SDC) $(TOP_FLOW_SDC)
	$(ORFS_TOP_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) ROUTE_SLEW_MARGIN=0
	$(ORFS_TOP_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/long_nets.tcl RUN_LOG_NAME_STEM=5_1_long_nets \
	  LONG_NET_SPAN=$(TOP_LONG_NET_SPAN) LONG_NET_SLEW=$(TOP_LONG_NET_SLEW)
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/trunk_rule.tcl RUN_LOG_NAME_STEM=5_1_trunk_rule
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/detail_route.tcl
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	python3 scripts/restamp.py record $@ $^

# Top timing trim on the extracted route
# Vt swaps mend the last setup, slew and hold misses and keep the routing,
# and the finish stage reads the trimmed route.
trim-top: $(TOP_BUILD)/5_3_trim.odb

$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb flow/extract.tcl
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_3_extract EXTRACT_STAGE=5_2_route
	python3 scripts/restamp.py record $@ $^

$(TOP_BUILD)/5_3_trim.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/fdb_top/timing_trim.tcl flow/vt_swap.tcl flow/backend.tcl $(TOP_SDC) $(TOP_TRIM_SDC)
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/timing_trim.tcl RUN_LOG_NAME_STEM=5_3_trim SDC_FILE=$(CURDIR)/$(firstword $(TOP_TRIM_SDC))
	python3 scripts/restamp.py record $@ $^

# Top slew ECO on the trimmed route
# A net whose slew its wire sets gets a buffer, and only the changed cells'
# nets are routed again. Its only run (run 21) left 87 markers, mostly M2
# spacing of clock nets with the tree's rule, so the finish stage still
# reads the trim.
slew-eco-top: $(TOP_BUILD)/5_4_eco.odb

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_trim.odb $(TOP_BUILD)/5_2_route.spef flow/fdb_top/timing_eco.tcl flow/backend.tcl $(TOP_SDC)
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=5_3_trim ECO_STAGE=5_4_eco ECO_REPAIRS=design ECO_SLEW_TARGET=300
	python3 scripts/restamp.py record $@ $^

# Top timing ECO on the extracted route
# The full ECO repairs slew, setup and hold and routes the changed cells'
# nets again. It has not yet routed to the end (run 16), so it is not in
# the finish chain.
eco-top: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/fdb_top/timing_eco.tcl flow/backend.tcl $(TOP_SDC)
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/timing_eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	python3 scripts/restamp.py record $@ $^

# Top fill, netlist, parasitics and the GDS with the slice layout merged in
TOP_FINAL_FILES = $(TOP_FINAL)/fdb_top.odb $(TOP_FINAL)/fdb_top.def $(TOP_FINAL)/fdb_top.v \
                  $(TOP_FINAL)/fdb_top.sdc $(TOP_FINAL)/fdb_top.gds \
                  $(foreach corner,$(TOP_CORNERS),$(TOP_FINAL)/fdb_top_$(corner).spef)
finish-top: $(TOP_FINAL_FILES)

$(TOP_FINAL_FILES) &: $(TOP_BUILD)/5_3_trim.odb flow/finish.tcl $(SLICE_FINAL)/fdb_slice.gds
	$(ORFS_TOP_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/finish.tcl RUN_LOG_NAME_STEM=6_finish \
	  ROUTED_STAGE=5_3_trim.odb FINAL_DIR=$(CURDIR)/$(TOP_FINAL) FINAL_CORNERS='$(TOP_CORNERS)'
	for file in $(TOP_FINAL_FILES); do python3 scripts/restamp.py record $$file $^; done

# The power grid stage also moves signal pins off the strap ends and checks
# the widths of its M6 and M7 shapes
$(TOP_BUILD)/2_3_pdn.odb: flow/fdb_top/pin_clearance.tcl flow/fdb_top/strap_width.tcl
