# Timing ECO on the routed top
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# The stage to start from, the stage to write and the repairs to make
# The ECO of the finish chain starts from the timing trim and buffers the
# nets whose slew its wire sets, which no swap mends; make eco-top runs
# every repair on the detailed route. Both read the detailed route's
# parasitics, since the trim keeps its wires.
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set source_stage [eco_setting ECO_SOURCE 5_2_route]
set eco_stage [eco_setting ECO_STAGE 5_3_eco]
set repairs [eco_setting ECO_REPAIRS {design setup hold}]

# Load both corners with the extracted parasitics
read_corner_libraries
read_db $stage_dir/$source_stage.odb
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
if {"design" in $repairs} {
  # The chain's ECO holds slew to the trim's 300 ps target, in this
  # session only
  if {[info exists ::env(ECO_SLEW_TARGET)]} {
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  }
  repair_design
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin 6
}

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
set padding [eco_setting ECO_PADDING 1]
foreach inst $changed {
  dpl::set_padding_inst $inst $padding $padding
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
# run 16) took the router 27 minutes for its first pass alone. For a few
# cells (ECO_NEIGHBOURS, in um) the nets of the cells around them may be
# routed again too.
set nets {}
set reach [expr {round([eco_setting ECO_NEIGHBOURS 0] * [$block getDbUnitsPerMicron])}]
set near $changed
if {$reach > 0} {
  foreach inst $changed {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
          && [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach
          && ![[$other getMaster] isBlock] && $other ni $near} {
        lappend near $other
      }
    }
  }
}
foreach inst $near {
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
set drc_report $stage_dir/reports/${eco_stage}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
file delete -force $drc_report

# Route, and route again the nets of any pin that lost its access
# A detailed route of the routed top stopped on the scan enable pin of an
# untouched register far from every changed cell, which had no access
# point (DRT-1231, run 21). The wires of that register's nets are then
# dropped and the route runs again, up to three times.
proc route_eco {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    sta::redirect_string_begin
    set failed [catch {detailed_route {*}$args} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt > 3} {
      error "the ECO route stopped: $message"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
      if {$inst eq "NULL"} {
        error "the ECO route stopped on $pin, which names no cell"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "Route again [$net getName], on $pin without access"
        }
      }
    }
    global_route -end_incremental
  }
}
route_eco {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_eco {*}$route_args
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
  write_db $stage_dir/$eco_stage-drc.odb
  error "the ECO route left $markers markers, see $drc_report"
}

save_stage $eco_stage.odb
