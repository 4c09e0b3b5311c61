# Metal-only ECO route of the top

# The ECO starts from the routed top in ECO_SOURCE (the final folder by
# default), edited into ECO_DATABASE, and routes the nets listed in
# ECO_NETS again with every other net's wiring held. Its database, DEF,
# netlist and GDS go to ECO_DIR, and its wiring is checked against the
# routed top's DEF before the GDS is written. Four threads, so that runs
# can be compared.
ECO_CORES     = 4
ECO_SOURCE   ?= $(TOP_FINAL)
ECO_DIR      ?= $(TOP_BUILD)/eco
ECO_DATABASE ?= $(ECO_DIR)/edited.odb
ECO_NETS     ?= $(ECO_DIR)/nets.txt

.PHONY: eco-route-top eco-route-check

eco-route-top:
	test -f $(ECO_DATABASE) && test -f $(ECO_NETS) && test -f $(ECO_SOURCE)/fdb_top.def
	$(ORFS_TOP) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/fdb_top/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route \
	  ECO_DATABASE=$(abspath $(ECO_DATABASE)) ECO_NETS=$(abspath $(ECO_NETS)) \
	  ECO_REFERENCE_DEF=$(abspath $(ECO_SOURCE))/fdb_top.def ECO_DIR=$(abspath $(ECO_DIR))

# Prove the ECO route on the routed top with simulated pin moves, and check
# that the wiring and GDS comparisons fail on a route that moves other nets
# and on a base layer that changed
eco-route-check:
	tests/check_eco_route.sh
