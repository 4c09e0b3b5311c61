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

# Find the SRAM clock gates
# Each macro's clock pin is driven by its own clock gate, which takes the
# place of the last buffer of its branch.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "SRAM clock pin [$inst getName]/clk is not driven by a clock gate"
  }
  lappend sram_gates [$driver getInst]
}
foreach gate $sram_gates {
  set sources [get_full_name [get_fanin -to [get_pins [$gate getName]/SE] -startpoints_only -flat]]
  if {$sources ne "scan_enable"} {
    error "SRAM clock gate [$gate getName] takes its test enable from $sources"
  }
}
puts "SRAM clock gates with their test enable on scan_enable: [llength $sram_gates]"

# Disconnect the SRAM clock gates
# The tree builder would put the gates on a tree of their own, clocked
# well apart from the registers. They are hung on the register tree after it
# is built.
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}
puts "SRAM clock gates taken off the tree: [llength $sram_gates]"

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
# each SRAM's clock gate stands at the mouth of its channel. The branch
# buffers only add their inputs to the root.
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_location [list [expr {round(1.0 * $dbu)}] [expr {round($pin_y * $dbu)}]]
set gate_sizes {ICGx8DC ICGx6p67DC ICGx5p33DC ICGx5 ICGx4 ICGx3 ICGx2}
foreach gate $sram_gates {
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set iterm $term
    }
  }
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
  $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes 0]_ASAP7_75t_L]
  $gate setLocation [expr {$pin_x - round(3.0 * $dbu)}] $mouth_y
  $gate setPlacementStatus PLACED
  dict set sram_bank $gate $bank
}

# Drive each bank's gates from two repeaters along its row
# A gate's setup time and delay grow with its clock slew, which the branch
# alone, across 110 um of row, takes to 170 ps at the far gate. One repeater
# in the middle of the row still left the end gates 17 to 19 ps early. The
# SRAM branches leave the tree at the clock pin either way, so the repeaters
# share no more or less of the clock with the registers.
proc west_first {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
set branches [dict create]
foreach bank {north south} {
  set branch [add_buffer clkbuf_sram_$bank BUFx4_ASAP7_75t_L {*}$pin_location]
  [$branch findITerm A] connect $clock_net
  dict set branches $bank $branch
  set bank_gates [lsort -command west_first [dict keys [dict filter $sram_bank value $bank]]]
  set half [expr {([llength $bank_gates] + 1) / 2}]
  foreach part {west east} group [list [lrange $bank_gates 0 $half-1] [lrange $bank_gates $half end]] {
    set xs [lmap gate $group {lindex [$gate getLocation] 0}]
    set repeater_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set repeater_y [lindex [[lindex $group 0] getLocation] 1]
    set repeater [add_buffer clkbuf_sram_${bank}_$part BUFx12f_ASAP7_75t_L $repeater_x $repeater_y]
    [$repeater findITerm A] connect [[$branch findITerm Y] getNet]
    foreach gate $group {
      [$gate findITerm CLK] connect [[$repeater findITerm Y] getNet]
    }
  }
}
global_connect
detailed_placement

# Return how early each SRAM clock pin is against the earliest register
proc sram_early {sram_gates} {
  estimate_parasitics -placement
  set first [first_register_arrival]
  set early {}
  foreach gate $sram_gates {
    set sram_pin [get_pins -of_objects [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction==input"]
    dict set early $gate [expr {$first - [mid_arrival $sram_pin]}]
  }
  return $early
}

# Tune the branches and the SRAM clock gates
# The target is 20 to 30 ps before the earliest register. A branch starts
# as a BUFx4, whose small input spares the port's driver, and is resized
# while every SRAM of its bank is more than 15 ps too early or any is late.
# Each gate is then resized a step at a time.
set early_min 20.0
set early_max 30.0
set buffer_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}
set size [dict create]
foreach gate $sram_gates {
  dict set size $gate 0
}
foreach branch [dict values $branches] {
  dict set size $branch [lsearch $buffer_sizes BUFx4]
}
for {set round 1} {$round <= 8} {incr round} {
  set early [sram_early $sram_gates]
  set changed 0
  dict for {bank branch} $branches {
    set least {}
    dict for {gate time} $early {
      if {[dict get $sram_bank $gate] eq $bank && ($least eq "" || $time < $least)} {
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
  set early [sram_early $sram_gates]
  set changed 0
  dict for {gate time} $early {
    puts [format "Gate round %d: %s as %s, %.1f ps before the earliest register" \
      $round [$gate getName] [[$gate getMaster] getName] $time]
    dict set seen $gate [dict get $size $gate] $time
    set next [dict get $size $gate]
    if {$time > $early_max && $next < [llength $gate_sizes] - 1} {
      incr next
    } elseif {$time < $early_min && $next > 0} {
      incr next -1
    }
    if {![dict exists $seen $gate $next]} {
      dict set size $gate $next
      $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $next]_ASAP7_75t_L]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# Keep the size that came nearest 25 ps for each gate
# Neighbouring sizes can lie more than 10 ps apart, so a few pins may stay
# outside the window.
dict for {gate sizes} $seen {
  set best ""
  dict for {index time} $sizes {
    if {$best eq "" || abs($time - 25.0) < $best_miss} {
      set best $index
      set best_miss [expr {abs($time - 25.0)}]
    }
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $best]_ASAP7_75t_L]
}
detailed_placement
set misses 0
dict for {gate time} [sram_early $sram_gates] {
  puts [format "SRAM clock gate %s as %s, %.1f ps before the earliest register" \
    [$gate getName] [[$gate getMaster] getName] $time]
  if {$time < $early_min || $time > $early_max} {
    incr misses
  }
}
puts "SRAM clock pins outside $early_min to $early_max ps early: $misses"

# Report the clock gates' enables
# The enable must settle a setup time before the gate's own clock pin, which
# leads the SRAM clock pin by the gate's delay and the channel wire.
foreach gate $sram_gates {
  set path [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
  puts [format "SRAM clock gate %s enable slack %.1f ps" [$gate getName] [get_property $path slack]]
}

report_clock_stage "clock tree"
report_stage_timing "clock tree"

save_stage 4_1_cts.odb
