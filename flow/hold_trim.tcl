# Hold and setup trim on the routed level
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Load both corners with the extracted parasitics
load_extracted_route 5_2_route.odb 5_2_route.spef

set block [ord::get_db_block]
set db [ord::get_db]

# Speed up each endpoint within 3 ps of missing setup
# The slice's closest paths run from a ring input port to the enable of a
# station's clock gate, which the tree clocks about 130 ps before the
# registers whose mean arrival the input budget counts from. Their data
# cells are SLVT already (run 45 read -0.9 ps there), so the capture cell
# goes to its SLVT twin first, whose setup time is shorter, and then each
# LVT cell of the path. A swap that gains nothing at the endpoint, or costs
# hold or setup elsewhere, is undone.
source $::env(FLOW_DIR)/vt_swap.tcl
set setup_target 3.0
proc worst_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_target] {
  set endpoint [get_property $path endpoint]
  set candidates [list [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::object_type $pin] eq "Pin" && ![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ni $candidates} {
        lappend candidates $inst
      }
    }
  }
  lappend misses [list [get_full_name $endpoint] $candidates]
}

# Swap after the paths are read, because a swap retimes and the paths go stale
foreach miss $misses {
  lassign $miss name candidates
  foreach inst $candidates {
    set slack [get_property [sta::find_pin $name] slack_max]
    if {$slack >= $setup_target} {
      break
    }
    set twin [twin_master [$inst getMaster] L SL]
    if {$twin eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set setup_before [worst_ps max]
    set hold_before [worst_ps min]
    set slew_before [sta::max_slew_violation_count]
    try_swap $inst $twin "setup at $name" {
      expr {[get_property [sta::find_pin $name] slack_max] > $slack + 0.2
            && [worst_ps max] >= min($setup_before, 0.0)
            && [worst_ps min] >= $hold_before
            && [sta::max_slew_violation_count] <= $slew_before}
    }
  }
  puts [format "Setup at %s: %.1f ps" $name [get_property [sta::find_pin $name] slack_max]]
}

# Speed up the clock of each register within 9 ps of missing hold
# An inserted hold buffer would need a new route, and the router then
# stops on pins beside it that lost their access (DRT-1231). The leaf
# buffer that clocks the register is swapped for its SLVT twin instead,
# which has the same layout but for the implant, so the routing stands. The
# register's clock comes earlier and its hold grows. The target leaves the
# 3 ps of the fast corner plus the 4 to 6 ps by which flat timing reads
# hold inside a slice below the slice alone. A swap that gains nothing at
# the register, lowers the worst hold or takes setup under 3 ps is undone.
set hold_target 9.0
set captures {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
  lappend captures [get_full_name [get_property $path endpoint]]
}
set swapped 0
foreach capture_pin $captures {
  set slack [get_property [sta::find_pin $capture_pin] slack_min]
  if {$slack >= $hold_target} {
    continue
  }
  set register [lindex [get_cells -of_objects [get_pins $capture_pin]] 0]
  set clock_pin [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
  if {$clock_pin eq ""} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$buffer getMaster] getName]
  if {![regsub {_L$} $master {_SL} twin] || [$db findMaster $twin] eq "NULL"} {
    continue
  }
  set setup_before [worst_ps max]
  set hold_before [worst_ps min]
  $buffer swapMaster [$db findMaster $twin]
  if {[get_property [sta::find_pin $capture_pin] slack_min] <= $slack + 0.2
      || [worst_ps max] < min($setup_target, $setup_before) || [worst_ps min] < $hold_before} {
    $buffer swapMaster [$db findMaster $master]
    puts "Kept [$buffer getName] as $master"
  } else {
    puts [format "Swapped %s to %s for %s: hold %.1f to %.1f ps" [$buffer getName] $twin $capture_pin \
      $slack [get_property [sta::find_pin $capture_pin] slack_min]]
    incr swapped
  }
}
puts "Clock buffers swapped to SLVT: $swapped"

# Speed up the driver of each net over the slew target
# The routed slice of run 22 read 321 to 323 ps at three load pins, on a
# tie net and on a net of wide fanout. The driver's SLVT twin drives the
# same wire faster and the routing stands. A swap that lowers no slew or
# costs setup or hold anywhere is undone.
set slew_target 300.0
set swaps {}
foreach miss [slew_misses] {
  lassign $miss name slew
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction==output"] 0]
  if {$driver eq ""} {
    puts [format "Slew at %s: %.1f ps, no cell drives it" $name $slew]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set twin [twin_master [$inst getMaster] L SL]
  if {$twin ne "NULL"} {
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    try_swap $inst $twin "slew at $name" {
      expr {[get_property [sta::find_pin $name] slew_max] < $slew - 1.0
            && [sta::worst_slack_cmd max] >= $setup_before
            && [sta::worst_slack_cmd min] >= $hold_before}
    }
  }
  puts [format "Slew at %s: %.1f ps" $name [get_property [sta::find_pin $name] slew_max]]
}
puts "Pins over the slew target after the trim: [llength [slew_misses]]"
report_corner_stage "hold trim"

save_stage 5_3_trim.odb
