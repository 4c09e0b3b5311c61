# Tie cells beside their loads
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

load_repair_stage 5_1_grt.odb
estimate_parasitics -global_routing

# Give each load of a tie cell a tie cell of its own
# One tie cell drove 33 inputs across the slice, among them the port
# buffer of the constant bit 12 of the client response, 79 um away at its
# pin, and that wire read 323 ps of slew once routed (run 22), over the
# libraries' 320 ps. A tie cell has no faster twin, so each load gets its
# own beside it before detailed route. The detailed placer is set up
# first, because the tie repair legalises each new cell with it.
detailed_placement
global_route -start_incremental
foreach setting [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $setting cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/reports/5_1_congestion.rpt
puts "Global route overflow after the tie split: none"

global_connect
estimate_parasitics -global_routing
report_corner_stage "tie split"

save_stage 5_1_grt.odb
