# Slice clock tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

load_stage 3_3_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Check the clock root
# The tree starts at the clock pin, which must sit at the centre of the
# spine edge so that all eight placements see the same entry.
set clock [lindex [all_clocks] 0]
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set die [$block getDieArea]
set pin_x [expr {double([$pin_box xMin]) / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
puts [format "Clock root %s at %.3f %.3f um, edge centre at %.3f um" $clock_port $pin_x $pin_y $centre_y]
if {$pin_x != 0.0 || abs($pin_y - $centre_y) > 0.5} {
  error "clock pin $clock_port is not at the centre of the spine edge"
}

# Check the clock gates' test enables
# A clock gate is any cell but a buffer that drives register clock pins
# before the tree is built.
set gates {}
foreach pin [all_registers -clock_pins] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver ne ""} {
    dict set gates [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
  }
}
foreach gate [dict keys $gates] {
  set sources [get_full_name [get_fanin -to [get_pins $gate/SE] -startpoints_only -flat]]
  if {$sources ne "scan_enable"} {
    error "clock gate $gate takes its test enable from $sources"
  }
}
puts "Clock gates with their test enable on scan_enable: [dict size $gates]"

# Disconnect the SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. They are hung on the register tree after it
# is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Build the tree
# BUFx12f and smaller LVT buffers, with the clock wires estimated on M5.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Move the root buffers to the clock pin
# The builder puts the root at the middle of the sinks, 48 um from the pin,
# so the port's weak driver would charge that wire. At the pin it sees only
# the root buffers' inputs.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $inst setLocation [expr {round(1.0 * $dbu)}] [expr {round($pin_y * $dbu)}]
  puts "Root buffer [$inst getName] moved to the clock pin"
}

# Legalise the tree buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return a pin's clock arrival, in ps
# The arrival is midway between the early and the late latency, as the port
# budgets count it, so that the 10% derate of the SRAMs and the 5% of the
# registers weigh alike.
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Return the earliest register clock arrival, in ps
proc first_register_arrival {} {
  set first {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [mid_arrival $pin]
    if {$first eq "" || $time < $first} {
      set first $time
    }
  }
  return $first
}

# Return a new buffer at a location, driving a new net
proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Branch the SRAM clocks off at the clock pin
# The SRAM clock pins sit at the far corners of the macros, 42 um up their
# pin channels from the rows, and that wire with the 25 fF pin takes about
# 70 ps even from a BUFx12f. No net of the register tree near the channels
# is early enough, so each bank gets its own branch from the clock pin, and
# each SRAM a buffer at the mouth of its channel. The branch buffers only
# add their inputs to the root.
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_location [list [expr {round(1.0 * $dbu)}] [expr {round($pin_y * $dbu)}]]
set branches [dict create]
foreach bank {north south} {
  set branch [add_buffer clkbuf_sram_$bank BUFx4_ASAP7_75t_L {*}$pin_location]
  [$branch findITerm A] connect $clock_net
  dict set branches $bank $branch
}
set sram_buffers {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] -> pin_x sram_pin_y
  if {$sram_pin_y > $centre_y} {
    set bank north
    set mouth_y [expr {[$box yMin] - round(3.0 * $dbu)}]
  } else {
    set bank south
    set mouth_y [expr {[$box yMax] + round(3.0 * $dbu)}]
  }
  set name "clkbuf_sram_[string map {\\ {} [ _ ] _ . _} [$inst getName]]"
  set buffer [add_buffer $name BUFx12f_ASAP7_75t_L [expr {$pin_x - round(3.0 * $dbu)}] $mouth_y]
  $iterm connect [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] connect [[[dict get $branches $bank] findITerm Y] getNet]
  dict set sram_bank $buffer $bank
  lappend sram_buffers $buffer
}
global_connect
detailed_placement

# Return how early each SRAM buffer's pin is against the earliest register
proc sram_early {sram_buffers} {
  estimate_parasitics -placement
  set first [first_register_arrival]
  set early {}
  foreach buffer $sram_buffers {
    set sram_pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction==input"]
    dict set early $buffer [expr {$first - [mid_arrival $sram_pin]}]
  }
  return $early
}

# Tune the branches and the SRAM buffers
# The target is 20 to 30 ps before the earliest register. A branch starts
# as a BUFx4, whose small input spares the port's driver, and is resized
# while every SRAM of its bank is more than 15 ps too early or any is late.
# Each SRAM buffer is then resized a step at a time.
set early_min 20.0
set early_max 30.0
set buffer_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}
set size [dict create]
foreach buffer $sram_buffers {
  dict set size $buffer 0
}
foreach branch [dict values $branches] {
  dict set size $branch [lsearch $buffer_sizes BUFx4]
}
for {set round 1} {$round <= 8} {incr round} {
  set early [sram_early $sram_buffers]
  set changed 0
  dict for {bank branch} $branches {
    set least {}
    dict for {buffer time} $early {
      if {[dict get $sram_bank $buffer] eq $bank && ($least eq "" || $time < $least)} {
        set least $time
      }
    }
    puts [format "Branch round %d: %s bank through %s, SRAMs at least %.1f ps early" \
      $round $bank [[$branch getMaster] getName] $least]
    set step 0
    if {$least > $early_max + 15.0 && [dict get $size $branch] < [llength $buffer_sizes] - 1} {
      set step 1
    } elseif {$least < $early_min && [dict get $size $branch] > 0} {
      set step -1
    }
    if {$step != 0} {
      dict incr size $branch $step
      $branch swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [dict get $size $branch]]_ASAP7_75t_L]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
set seen [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set early [sram_early $sram_buffers]
  set changed 0
  dict for {buffer time} $early {
    puts [format "Buffer round %d: %s through %s, %.1f ps before the earliest register" \
      $round [$buffer getName] [[$buffer getMaster] getName] $time]
    dict set seen $buffer [dict get $size $buffer] $time
    set next [dict get $size $buffer]
    if {$time > $early_max && $next < [llength $buffer_sizes] - 1} {
      incr next
    } elseif {$time < $early_min && $next > 0} {
      incr next -1
    }
    if {![dict exists $seen $buffer $next]} {
      dict set size $buffer $next
      $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $next]_ASAP7_75t_L]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Keep the size that came nearest 25 ps for each buffer
# Neighbouring sizes can lie more than 10 ps apart, so a few pins may stay
# outside the window.
dict for {buffer sizes} $seen {
  set best ""
  dict for {index time} $sizes {
    if {$best eq "" || abs($time - 25.0) < $best_miss} {
      set best $index
      set best_miss [expr {abs($time - 25.0)}]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $best]_ASAP7_75t_L]
}
detailed_placement
set misses 0
dict for {buffer time} [sram_early $sram_buffers] {
  puts [format "SRAM buffer %s through %s, %.1f ps before the earliest register" \
    [$buffer getName] [[$buffer getMaster] getName] $time]
  if {$time < $early_min || $time > $early_max} {
    incr misses
  }
}
puts "SRAM clock pins outside $early_min to $early_max ps early: $misses"

report_clock_stage "clock tree"
report_stage_timing "clock tree"

save_stage 4_1_cts.odb
