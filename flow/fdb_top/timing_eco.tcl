# Timing ECO on the routed top
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Load both corners with the extracted parasitics
read_corner_libraries
read_db $stage_dir/5_2_route.odb
set_parasitics
foreach corner [sta::scenes] {
  read_spef -corner $corner $stage_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
report_corner_stage "detailed route"

# Note every cell and its master before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup, then hold, on the extracted parasitics
# The estimates of global route put the clock of some top register groups
# up to 20 ps off their extracted arrival, which left setup misses on the
# reset fanout and the scan outputs and hold misses on the configuration
# and scan inputs. Hold keeps the flow's 6 ps margin.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Cells added or resized: [llength $changed]"

# Legalise the changed cells alone
# Every other cell is locked, so that its routing stays where it is. The
# changed cells keep a site clear on each side, because a new buffer that
# abutted a register took the access to its scan enable pin, and the router
# then stopped (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
set_placement_padding -global -left 0 -right 0
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net on a changed cell
# The padding above keeps every pin beside a changed cell reachable, so
# only the changed cells' own nets are routed again. Routing again every
# net within 0.5 um of a changed cell as well (1,792 nets for 284 cells,
# run 16) took the router 27 minutes for its first pass alone.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets to route again: [llength $nets]"
global_route -end_incremental

# Route the changed nets and repair antennas
set drc_report $stage_dir/reports/5_3_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
file delete -force $drc_report
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Check the route
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router markers left: $markers"
if {$markers > 0} {
  write_db $stage_dir/5_3_eco-drc.odb
  error "the ECO route left $markers markers, see $drc_report"
}

save_stage 5_3_eco.odb
