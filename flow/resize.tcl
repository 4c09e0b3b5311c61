# Repair after global placement
source $::env(FLOW_DIR)/common.tcl

load_stage 3_1_global_place.odb

# Buffer long nets and high fanout
estimate_parasitics -placement
repair_design

# Connect the supply pins of new cells
global_connect

report_stage_timing "global placement"
source $::env(FLOW_DIR)/placement_checks.tcl

save_stage 3_2_resize.odb
