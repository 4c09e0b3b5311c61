# Plain incremental route of the simulated ECO
# The flow's own round on the routed top, with no net held: the pin moves
# between the two halves of an incremental global route, the changed nets'
# wires dropped, and the flow's detailed route. The router is free to move
# other nets, which the wiring comparison must then find.
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Move the pins and drop the changed nets' wires
global_route -start_incremental
source [file join [file dirname [info script]] eco_pin_moves.tcl]
foreach name $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route as the flow's detailed route does
set started [clock seconds]
detailed_route -output_drc $::env(ECO_PLAIN_DIR)/plain_route_drc.rpt -verbose 1 -drc_report_iter_step 5
puts "Plain detailed route took [expr {[clock seconds] - $started}] s"
write_def $::env(ECO_PLAIN_DIR)/fdb_top.def
