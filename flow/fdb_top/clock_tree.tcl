# Top clock tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

load_stage 3_3_detail_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on the lowest layer that the clock may take
# The tree is matched on these estimates, and the router keeps the clock
# on MIN_CLK_ROUTING_LAYER and above.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the clock port and its net
set clock [lindex [all_clocks] 0]
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set root_bterm [$block findBTerm $clock_port]
set clock_net [$root_bterm getNet]
lassign [centre [[lindex [$root_bterm getBPins] 0] getBBox]] port_x port_y
puts "Clock port $clock_port at ([format %.2f $port_x], [format %.2f $port_y])"

# Find the sinks
# Slice clock pins are taken by the trunk. A sink whose output drives
# further clock pins is a clock gate, and its own net gets a tree of its own.
proc is_input {iterm} {
  return [expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}]
}

proc is_output {iterm} {
  return [expr {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}]
}

proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[is_input $iterm] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set slice_pins {}
set register_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  if {![is_input $iterm]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $iterm
    continue
  }
  set gated_net ""
  foreach other [$inst getITerms] {
    if {[is_output $other] && [$other getNet] ne "NULL" && [drives_clock_pins [$other getNet]]} {
      set gated_net [$other getNet]
    }
  }
  if {$gated_net eq ""} {
    lappend register_pins $iterm
  } else {
    lappend gate_pins [list $iterm $gated_net]
  }
}
puts "Clock sinks: [llength $slice_pins] slice pins, [llength $register_pins] registers, [llength $gate_pins] clock gates"

# Sort the slice pins into rows
# A row holds the west and east slice pins at one height. The trunk runs
# down the spine midway between them.
set rows {}
set spine_x 0.0
foreach iterm $slice_pins {
  lassign [centre [$iterm getBBox]] x y
  dict lappend rows [expr {round($y)}] $iterm
  set spine_x [expr {$spine_x + $x}]
}
set spine_x [expr {$spine_x / [llength $slice_pins]}]
set row_keys [lsort -integer -decreasing [dict keys $rows]]
set row_y {}
foreach key $row_keys {
  set pins [dict get $rows $key]
  if {[llength $pins] != 2} {
    error "slice clock row at $key um has [llength $pins] pins, not 2"
  }
  lassign [centre [[lindex $pins 0] getBBox]] x y
  lappend row_y $y
  puts "Slice clock row at [format %.2f $y] um: [join [lmap pin $pins {[$pin getInst] getName}] {, }]"
}
puts "Spine centre at x = [format %.3f $spine_x] um"

# Add buffers and nets of the trunk
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set tap_cell $::env(CLOCK_TAP_CELL)
set spacing $::env(CLOCK_REPEATER_SPACING)
set trunk_insts {}
set trunk_nets {}
set serial 0
proc add_buffer {cell name x y input_net} {
  global block db trunk_insts trunk_nets dbu
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[is_input $iterm]} {
      $iterm connect $input_net
    } elseif {[is_output $iterm]} {
      $iterm connect $output
    }
  }
  lappend trunk_insts $inst
  lappend trunk_nets $output
  return $output
}

# Run a vertical arm, with repeaters at equal steps
proc add_arm {net from_y to_y} {
  global spacing spine_x trunk_cell serial
  set steps [expr {max(1, int(ceil(abs($to_y - $from_y) / $spacing - 1e-6)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set net [add_buffer $trunk_cell clock_repeater_[incr serial] $spine_x $y $net]
  }
  return $net
}

# Split the rows in halves at each node of the tree
# A node sits midway between the outer rows that it serves, so that every
# arm of one level has the same length. A single row is a tap, where the
# branch to the slice pins and the drivers of the top's registers start.
set taps {}
proc add_node {net y rows} {
  global spine_x trunk_cell serial taps
  if {[llength $rows] == 1} {
    dict set taps [lindex $rows 0] $net
    return
  }
  set output [add_buffer $trunk_cell clock_split_[incr serial] $spine_x $y $net]
  set half [expr {[llength $rows] / 2}]
  foreach part [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]] {
    set child_y [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    add_node [add_arm $output $y $child_y] $child_y $part
  }
}
set root_y [expr {$port_y > [microns [[$block getDieArea] yMax]] / 2 ? $port_y - 3.0 : $port_y + 3.0}]
set root_net [add_buffer $trunk_cell clock_root $spine_x $root_y $clock_net]
set centre_y [expr {([lindex $row_y 0] + [lindex $row_y end]) / 2.0}]
add_node [add_arm $root_net $root_y $centre_y] $centre_y $row_y
puts "Trunk: [llength $trunk_insts] buffers from y = [format %.2f $root_y] to the centre at [format %.2f $centre_y] um"

# Widen the trunk
# Double width halves the resistance of the long arms, and double spacing
# keeps their coupling low. The rule covers every layer here because the
# placement estimates read its width on the clock's estimate layer (M5 or
# M6). After global route the rule keeps only the trunk's own layer (see
# trunk_rule.tcl).
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# Branch each tap to its slice pins and to the top's own registers
# Every tap drives the same two buffers, one to its slice pins and one to
# the drivers of the top's register groups, so that all rows see one load.
set branch_cell $::env(CLOCK_BRANCH_CELL)
foreach key $row_keys y $row_y {
  set branch [add_buffer $branch_cell clock_branch_$key $spine_x $y [dict get $taps $y]]
  foreach iterm [dict get $rows $key] {
    $iterm disconnect
    $iterm connect $branch
  }
}
set slice_insts $trunk_insts
set slice_nets $trunk_nets
set register_taps {}
foreach key $row_keys y $row_y {
  dict set register_taps $y [add_buffer $branch_cell clock_tap_$key $spine_x $y [dict get $taps $y]]
}

# Group the top's registers and clock gates
# A register in a fence belongs to the fence's group, and any other to the
# group of its nearest tap. Clock gates form groups of their own, so that
# the delay added in front of them can differ from their neighbours'.
proc nearest_tap {x y} {
  global row_y spine_x
  set best ""
  foreach tap_y $row_y {
    set distance [expr {abs($x - $spine_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap_y
      set best_distance $distance
    }
  }
  return $best
}
proc group_of {iterm kind} {
  set inst [$iterm getInst]
  set fence [$inst getGroup]
  if {$fence ne "NULL"} {
    return "[$fence getName]_$kind"
  }
  lassign [centre [$inst getBBox]] x y
  return "tap_[expr {round([nearest_tap $x $y])}]_$kind"
}
set groups {}
foreach iterm $register_pins {
  dict lappend groups [group_of $iterm registers] $iterm
}
foreach entry $gate_pins {
  dict lappend groups [group_of [lindex $entry 0] gates] [lindex $entry 0]
}

# Hang each group on the tap nearest its centre
set tap_nets {}
set group_driver {}
set group_members {}
set gate_group {}
dict for {group pins} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_y [nearest_tap [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set tap_net [add_buffer $tap_cell clock_group_$group $spine_x $tap_y [dict get $register_taps $tap_y]]
  lappend tap_nets $tap_net
  dict set group_driver $group [lindex $trunk_insts end]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap_net
    if {[string match *_registers $group]} {
      dict set group_members [[$iterm getInst] getName] $group
    } else {
      dict set gate_group [[$iterm getInst] getName] $group
    }
  }
  puts "Group $group: [llength $pins] sinks on the tap at [format %.2f $tap_y] um"
}

# Count the registers behind each gate into the gate's group
set gated_nets {}
foreach entry $gate_pins {
  lassign $entry iterm gated_net
  lappend gated_nets $gated_net
  set group [dict get $gate_group [[$iterm getInst] getName]]
  foreach load [$gated_net getITerms] {
    if {[is_input $load]} {
      dict set group_members [[$load getInst] getName] $group
    }
  }
}

# Legalise the trunk and keep it in place
# A buffer that lands in a station fence joins it, because the detailed
# placer would otherwise push it out and break the symmetry of the arms.
source $::env(FLOW_DIR)/fences.tcl
proc legalise {} {
  global_connect
  adopt_into_fences
  detailed_placement
  estimate_parasitics -placement
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalise
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Keep repair off the trunk
# The tree builder's repair of long clock wires would otherwise buffer one
# arm of a split and not its twin.
foreach inst $slice_insts {
  $inst setDoNotTouch 1
}
foreach net $slice_nets {
  $net setDoNotTouch 1
}

# Build the trees below the taps
# Only the listed nets get a tree, so the trunk stays as built. The gated
# nets are listed too, or their registers would hang on bare wire. The
# names go as plain words, because the tool splits the string itself and a
# Tcl list would brace the escaped ones.
set tree_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}] " "]
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list $::env(CLOCK_TREE_CELLS) \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean, least and greatest late arrival of each group
proc group_arrivals {} {
  global group_members
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $group_members $name]} {
      dict lappend arrivals [dict get $group_members $name] [get_property $pin arrival_max_rise]
    }
  }
  set result {}
  dict for {group times} $arrivals {
    dict set result $group [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $result
}

proc slice_arrivals {} {
  global slice_pins
  set arrivals {}
  foreach iterm $slice_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  return $arrivals
}

# Match the top's registers to the slices' registers
# A slice's own tree adds its latency behind the pin, so each group's mean
# arrival is brought to the mean slice pin arrival plus that latency, by
# buffers in front of the group's tap driver.
set pin_arrivals [dict values [slice_arrivals]]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set latency_file [open $::env(SLICE_VIEW_DIR)/fdb_slice_clock_latency.txt]
if {![regexp -line {^mean_ps ([0-9.]+)$} [read $latency_file] -> slice_latency]} {
  error "no mean_ps in $::env(SLICE_VIEW_DIR)/fdb_slice_clock_latency.txt"
}
close $latency_file
set target [expr {$pin_mean + $slice_latency}]
puts "Register target: [format %.1f $target] ps (slice pins [format %.1f $pin_mean] ps, slice latency $slice_latency ps)"
set delay_cell $::env(CLOCK_TAP_CELL)
set delay_count 0
set added {}
set counts {}
set step $::env(CLOCK_DELAY_STEP)
for {set round 1} {$round <= 4} {incr round} {
  legalise
  set arrivals [group_arrivals]

  # Measure the step of the last round's buffers
  if {[dict size $counts]} {
    set gain 0.0
    set buffers 0
    dict for {group count} $counts {
      set gain [expr {$gain + [lindex [dict get $arrivals $group] 0] - [lindex [dict get $before $group] 0]}]
      incr buffers $count
    }
    set step [expr {$gain / $buffers}]
    puts [format "Delay round %d: %d buffers, %.1f ps each" [expr {$round - 1}] $buffers $step]
  }

  # Add whole steps in front of each group's driver
  set before $arrivals
  set counts {}
  dict for {group driver} $group_driver {
    set count [expr {int(floor(($target - [lindex [dict get $arrivals $group] 0]) / $step + 0.5))}]
    if {$count <= 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[is_input $iterm]} {
        set input $iterm
      }
    }
    lassign [centre [$driver getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      dict incr added $group
      set name [$driver getName]_delay_[dict get $added $group]
      insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] \
        -load_pins [list "[$driver getName]/[[$input getMTerm] getName]"] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out
      lappend trunk_insts [[[$input getNet] getFirstOutput] getInst]
      incr delay_count
    }
    dict set counts $group $count
  }
  if {![dict size $counts]} {
    break
  }
}

# Trim each group by the size of its driver
# A delay buffer moves a group by a whole step, so the driver's size picks
# the arrival nearest the target within that step.
set sizes {}
foreach master $::env(CLOCK_TRIM_CELLS) {
  dict for {group driver} $group_driver {
    replace_cell [$driver getName] $master
  }
  estimate_parasitics -placement
  dict for {group figures} [group_arrivals] {
    dict lappend sizes $group [list [expr {abs([lindex $figures 0] - $target)}] $master]
  }
}
dict for {group driver} $group_driver {
  replace_cell [$driver getName] [lindex [lsort -real -index 0 [dict get $sizes $group]] 0 1]
}
estimate_parasitics -placement
dict for {group figures} [group_arrivals] {
  lassign $figures mean low high count
  puts [format "Group %-28s %5d registers, %2d delay buffers, %s, arrival mean %.1f, %.1f to %.1f ps" \
    $group $count [expr {[dict exists $added $group] ? [dict get $added $group] : 0}] \
    [[[dict get $group_driver $group] getMaster] getName] $mean $low $high]
}

# Legalise the new cells
foreach inst [dict values $group_driver] {
  $inst setPlacementStatus PLACED
}
legalise
check_placement -verbose
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Keep repair off the register taps, the delay buffers and the group drivers
foreach inst $trunk_insts {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# Report the tree
set report [open $stage_dir/clock_tree_report.txt w]
proc report_line {line} {
  puts $line
  puts $::report $line
}
report_line "Clock tree, slow corner, placement parasitics"
set pin_arrivals [slice_arrivals]
dict for {pin arrival} $pin_arrivals {
  report_line [format "  slice pin %-16s %6.1f ps" $pin $arrival]
}
set values [dict values $pin_arrivals]
report_line [format "  slice pins %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
set all_low ""
set all_high ""
dict for {group figures} [group_arrivals] {
  lassign $figures mean low high count
  report_line [format "  group %-28s %5d registers, mean %.1f, %.1f to %.1f ps" $group $count $mean $low $high]
  set all_low [expr {$all_low eq "" ? $low : min($all_low, $low)}]
  set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
}
report_line [format "  top registers %.1f to %.1f ps, skew %.1f ps, target %.1f ps" \
  $all_low $all_high [expr {$all_high - $all_low}] $target]
report_line "  trunk and delay buffers: [llength $trunk_insts] ($delay_count delay)"
close $report

report_clock_stage "clock tree"
report_stage_timing "clock tree"

save_stage 4_1_cts.odb
