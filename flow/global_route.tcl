# Global route
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Load both corners and the repaired tree
load_repair_stage 4_2_repair.odb

# Set the routing layers
# Signals and the clock stay below the level's top layer, M6 in a slice.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Route
# global_route stops on any overflow, and the database of the attempt is
# kept for the congestion map.
file mkdir $stage_dir/reports
set congestion_report $stage_dir/reports/5_1_congestion.rpt
pin_access
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  write_db $stage_dir/5_1_grt-failed.odb
  error "global route failed, see $congestion_report: $message"
}
puts "Global route overflow: none"

# Repair antennas
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# Repair at global-route parasitics
estimate_parasitics -global_routing
report_corner_stage "global route"
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold $::env(ROUTE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
puts "Global route overflow after repair: none"

# Connect the new cells and report
global_connect
estimate_parasitics -global_routing
report_corner_stage "global route repair"
report_clock_stage "global route repair"
foreach corner [sta::scenes] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

save_stage 5_1_grt.odb
