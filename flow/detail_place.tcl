# Detailed placement
source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_resize.odb

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Connect the supply pins of new cells
global_connect

# Hand each fence the cells that lie inside it
source $::env(FLOW_DIR)/fences.tcl
adopt_into_fences

# Legalise
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every placed cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage_timing "detailed placement"

save_stage 3_3_detail_place.odb
