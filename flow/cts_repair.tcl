# Repair after the clock tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Load both corners and the tree
load_repair_stage 4_1_cts.odb
estimate_parasitics -placement
report_corner_stage "clock tree"

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement
report_corner_stage "scan order"

# Buffer the ports
# Every switching port gets a buffer of its own, so that the port drives
# one input and the outside sees one load. The clock port keeps its tree.
buffer_ports -inputs -outputs

# Repair setup, then hold at both corners
# Hold keeps 6 ps over the SDC, because flat timing across both levels read
# 4 to 6 ps less hold inside a block than the block alone.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 6

# Legalise and connect the new cells
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_corner_stage "post-tree repair"
report_clock_stage "post-tree repair"
foreach corner [sta::scenes] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

save_stage 4_2_repair.odb
