# Detailed route
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $stage_dir/5_1_grt.odb
set_thread_count $::env(NUM_CORES)

# Return the number of markers in a router report
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

# Route
file mkdir $stage_dir/reports
set drc_report $stage_dir/reports/5_2_route_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $drc_report -output_maze $stage_dir/reports/5_2_maze.log \
  -verbose 1 -drc_report_iter_step 5]
file delete -force $drc_report
detailed_route {*}$route_args
puts "Router markers after the first route: [count_markers $drc_report]"

# Repair antennas and route again
# Each round of repair reroutes the changed nets, which can break the rule
# elsewhere, so the check runs again after it.
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  puts "Router markers after antenna round $round: [count_markers $drc_report]"
}
check_antennas -report_file $stage_dir/reports/5_2_antennas.log

# Check the route
# The database is kept either way, so that a failed route can be read.
set markers [count_markers $drc_report]
puts "Router markers left: $markers"
if {$markers > 0} {
  write_db $stage_dir/5_2_route-drc.odb
  error "detailed route left $markers markers, see $drc_report"
}

save_stage 5_2_route.odb
