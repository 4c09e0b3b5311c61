# Metal-only ECO of the top

# The ECO starts from the routed top in ECO_SOURCE (the final folder by
# default). Spare gates are rewired into ECO_DATABASE, and the nets listed
# in ECO_NETS are routed again with every other net's wiring held. Its
# database, DEF, netlist and GDS go to ECO_DIR, and its wiring is checked
# against the routed top's DEF before the GDS is written. ECO_FINAL holds
# the ECO's top laid out as the top's final folder, for the project's
# scripts. Four threads, so that runs can be compared.
ECO_CORES     = 4
ECO_SOURCE   ?= $(TOP_FINAL)
ECO_DIR      ?= $(TOP_BUILD)/eco
ECO_DATABASE ?= $(ECO_DIR)/edited.odb
ECO_NETS     ?= $(ECO_DIR)/nets.txt
ECO_FINAL     = build/fdb_top_eco/final

.PHONY: eco-rewire-top eco-route-top eco-finish-top metal-eco eco-route-check

# Rewire spare gates of the configuration unit into the routed top
# The script writes the rewired, unrouted database, the nets whose pins
# changed and its report.
ECO_REWIRE_FILES = $(ECO_DIR)/edited.odb $(ECO_DIR)/nets.txt
eco-rewire-top: $(ECO_REWIRE_FILES)

$(ECO_REWIRE_FILES) &: $(ECO_SOURCE)/fdb_top.odb $(ECO_SOURCE)/fdb_top_slow.spef $(ECO_SOURCE)/fdb_top_fast.spef \
                       flow/fdb_top/eco_spares.tcl flow/backend.tcl $(FLOW_COMMON) $(TOP_SDC)
	$(ORFS_TOP) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/eco_spares.tcl RUN_LOG_NAME_STEM=7_eco_spares \
	  ECO_SOURCE=$(abspath $(ECO_SOURCE)) ECO_DIR=$(abspath $(ECO_DIR))
	for file in $(ECO_REWIRE_FILES); do python3 scripts/restamp.py record $$file $^; done

# Route the changed nets with every other net held
ECO_ROUTE = $(ORFS_TOP) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route \
            ECO_DATABASE=$(abspath $(ECO_DATABASE)) ECO_NETS=$(abspath $(ECO_NETS)) \
            ECO_REFERENCE_DEF=$(abspath $(ECO_SOURCE))/fdb_top.def ECO_REFERENCE_GDS=$(abspath $(ECO_SOURCE))/fdb_top.gds \
            ECO_DIR=$(abspath $(ECO_DIR))
ECO_ROUTED = $(ECO_DIR)/fdb_top.odb $(ECO_DIR)/fdb_top.def $(ECO_DIR)/fdb_top.v $(ECO_DIR)/fdb_top.gds

$(ECO_ROUTED) &: $(ECO_REWIRE_FILES) $(ECO_SOURCE)/fdb_top.def $(ECO_SOURCE)/fdb_top.gds $(SLICE_FINAL)/fdb_slice.gds \
                 flow/fdb_top/eco_route.tcl scripts/compare_wiring.py scripts/window_drc.py $(FLOW_COMMON)
	$(ECO_ROUTE)
	for file in $(ECO_ROUTED); do python3 scripts/restamp.py record $$file $^; done

# Route any edited database, as the route check does
eco-route-top:
	test -f $(ECO_DATABASE) && test -f $(ECO_NETS) && test -f $(ECO_SOURCE)/fdb_top.def
	$(ECO_ROUTE)

# Extract the ECO's top and lay it out as a final folder
ECO_FINAL_FILES = $(ECO_FINAL)/fdb_top.odb $(ECO_FINAL)/fdb_top.def $(ECO_FINAL)/fdb_top.v \
                  $(ECO_FINAL)/fdb_top.sdc $(ECO_FINAL)/fdb_top.gds \
                  $(foreach corner,$(TOP_CORNERS),$(ECO_FINAL)/fdb_top_$(corner).spef)
eco-finish-top: $(ECO_FINAL_FILES)

$(ECO_FINAL_FILES) &: $(ECO_ROUTED) flow/fdb_top/eco_finish.tcl flow/backend.tcl $(FLOW_COMMON) $(TOP_SDC)
	mkdir -p $(ECO_FINAL)
	for file in fdb_top.odb fdb_top.def fdb_top.v fdb_top.gds; do cp $(ECO_DIR)/$$file $(ECO_FINAL)/$$file || exit 1; done
	$(ORFS_TOP) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/eco_finish.tcl RUN_LOG_NAME_STEM=7_eco_finish \
	  ECO_FINAL=$(abspath $(ECO_FINAL)) ECO_DIR=$(abspath $(ECO_DIR)) FINAL_CORNERS='$(TOP_CORNERS)'
	for file in $(ECO_FINAL_FILES); do python3 scripts/restamp.py record $$file $^; done

# Build the whole ECO on the routed top
metal-eco: $(ECO_FINAL_FILES)

# Prove the ECO route on the routed top with simulated pin moves, and check
# that the wiring and GDS comparisons fail on a route that moves other nets
# and on a base layer that changed
eco-route-check:
	tests/check_eco_route.sh
