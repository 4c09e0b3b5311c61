# Tie cells beside their loads
source $::env(FLOW_DIR)/common.tcl

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/vt_swap.tcl

load_extracted_route 5_3_trim.odb 5_2_route.spef
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the loads of tie cells over the slew target
# The port buffer of the constant output bit 12 of the client response
# stands at its pin, 79 um from the tie cell that drives it and 32 other
# inputs, and its wire read 323 ps of slew (run 22), over the libraries'
# 320 ps. A tie cell has no SLVT twin that drives harder, so each such
# load gets a tie cell of its own beside it, and both nets are routed
# again.
set slew_target 300.0
set splits {}
foreach miss [slew_misses] {
  lassign $miss name slew
  set pin [sta::find_pin $name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set tie [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend splits [list $tie [$load findITerm [get_property $pin lib_pin_name]] $slew]
  }
}
puts "Tie loads to split: [llength $splits]"

# Split each load onto a tie cell of its own
# Every other cell is locked, so that only the tie cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set moves {}
foreach split $splits {
  lassign $split tie load_iterm slew
  set load [$load_iterm getInst]
  set old_net [$load_iterm getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_pin $iterm
    }
  }
  set name "[$tie getName]_[$load getName]"
  set inst [odb::dbInst_create $block [$tie getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $load_iterm disconnect
  $load_iterm connect $net
  [$inst findITerm [[$tie_pin getMTerm] getName]] connect $net
  lassign [$load getLocation] load_x load_y
  $inst setLocation $load_x $load_y
  $inst setPlacementStatus PLACED
  if {[$old_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$old_net getWire]
  }
  lappend moves [list $inst $load $net]
  puts [format "Tie cell %s for %s, which read %.1f ps on %s" $name [$load getName] $slew [$old_net getName]]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach move $moves {
  lassign $move inst load net
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  puts [format "%s at (%.3f, %.3f), its load at (%.3f, %.3f)" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}]]
}
global_connect
global_route -end_incremental

# Route and check
file mkdir $stage_dir/reports
set drc_report $stage_dir/reports/5_4_tie_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "Router markers left: $markers"
if {$markers > 0} {
  write_db $stage_dir/5_4_tie-drc.odb
  error "the tie route left $markers markers, see $drc_report"
}

save_stage 5_4_tie.odb
