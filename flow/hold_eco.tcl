# Hold repair on the routed level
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
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
report_corner_stage "detailed route"

# Record the placement
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

# Repair hold on the extracted parasitics
# Hold moved by up to 5 ps at the fast corner between global route and
# extraction, so the routed level is repaired again with 5 ps of margin.
global_route -start_incremental
repair_timing -hold -hold_margin 5
global_connect
detailed_placement

# Release the wires of every net whose cells were added or moved
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets to route again: [dict size $changed]"
global_route -end_incremental

# Route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $stage_dir/reports/5_3_hold_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router markers left: $markers"
if {$markers > 0} {
  write_db $stage_dir/5_3_hold-drc.odb
  error "detailed route left $markers markers, see $drc_report"
}

save_stage 5_3_hold.odb
