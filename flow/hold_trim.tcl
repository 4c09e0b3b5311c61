# Hold trim on the routed level
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Load both corners with the extracted parasitics
read_corner_libraries
read_db $stage_dir/5_2_route.odb
foreach corner [sta::scenes] {
  read_spef -corner $corner $stage_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_stage "detailed route"

# Speed up the clock of each register that misses hold
# An inserted hold buffer would need a new route, and the router then
# stops on pins beside it that lost their access (DRT-1231). The leaf
# buffer that clocks a missing register is swapped for its SLVT twin
# instead, which has the same layout but for the implant, so the routing
# stands. The register's clock comes earlier and its hold is met. A swap
# that costs setup anywhere is undone.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
  set capture_pin [get_property [get_property $path endpoint] full_name]
  set register [lindex [get_cells -of_objects [get_pins $capture_pin]] 0]
  set clock_pin [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$buffer getMaster] getName]
  if {![regsub {_L$} $master {_SL} twin] || [$db findMaster $twin] eq "NULL"} {
    continue
  }
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  $buffer swapMaster [$db findMaster $twin]
  if {[sta::worst_slack_cmd max] < min(0.0, $setup_before) || [sta::worst_slack_cmd min] < $hold_before} {
    $buffer swapMaster [$db findMaster $master]
    puts "Kept [$buffer getName] as $master"
  } else {
    puts "Swapped [$buffer getName] to $twin for $capture_pin"
    incr swapped
  }
}
puts "Clock buffers swapped to SLVT: $swapped"
report_corner_stage "hold trim"

save_stage 5_3_trim.odb
