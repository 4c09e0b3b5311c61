# Timing trim of the routed top by Vt swaps
# The last setup, slew and hold misses of the routed top, measured on its
# extracted route, are mended by swapping cells between their LVT and SLVT
# twins. A twin has the same layout but for the implant, so the routing
# stands and no net is routed again; the timing ECO, which adds and resizes
# cells, needs a new detailed route, and its only run (run 16) did not
# finish. A swap is kept only if it mends what it was made for and leaves
# every other figure as it was or within its target.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/vt_swap.tcl

# Load both corners with the extracted parasitics
# The stage reads the functional SDC with the setup guard bands for flat
# timing (fdb_top_trim.sdc), with scan_enable free, so that the
# shift paths are timed beside the functional ones.
load_extracted_route 5_2_route.odb 5_2_route.spef

# Targets, in ps
# Sign-off's slew limit is the libraries' 320 ps. The finish stage reads
# the same extraction as this stage, so small margins serve.
set targets {max 3.0 min 2.0}
set slew_target 300.0

set db [ord::get_db]
set swaps {}

# The worst slack over both corners, in ps
proc worst_slack {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# The database cell of a pin, or NULL for a port, a slice pin or a cell
# that must not change (the clock trunk's)
proc pin_cell {pin} {
  if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return NULL
  }
  return $inst
}

# The cells of a path's data part, slowest first
proc path_cells {path} {
  set cells {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$last ne "" && [get_property $pin direction] eq "output"} {
      set inst [pin_cell $pin]
      if {$inst ne "NULL"} {
        lappend cells [list $inst [expr {$arrival - $last}]]
      }
    }
    set last $arrival
  }
  set insts {}
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    lappend insts [lindex $entry 0]
  }
  return $insts
}

# The clock buffers above a register or slice pin, from its leaf up
# The walk stops at the first cell with more than one input, such as a
# clock gate, and at the trunk that the whole die shares (root, repeaters
# and splits). The clock script marks the branches, taps and group
# buffers below the splits dont_touch, to keep the tree builder's repair
# off them; a swap leaves their connections and placement as they are.
proc clock_chain {pin} {
  set chain {}
  if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
    return $chain
  }
  set pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
  while {[llength $pin] == 1 && [llength $chain] < 12} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || $name eq "clock_root" || [string match clock_repeater_* $name]
        || [string match clock_split_* $name]} {
      break
    }
    set pin [get_pins -quiet -of_objects [$driver instance] -filter "direction==input"]
    if {[llength $pin] != 1} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# The missing paths of one kind, one an endpoint, worst first
# Each is the endpoint's name, the data cells slowest first, and the clock
# buffers above the launching and the capturing register. They are read
# before any swap, since a swap rebuilds the timing graph under the paths.
proc missing_paths {min_max target} {
  set records {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    set endpoint [get_property $path endpoint]
    lappend records [list [get_full_name $endpoint] [path_cells $path] \
      [clock_chain [get_property $path startpoint]] [clock_chain $endpoint]]
  }
  return $records
}

# The count of endpoints that miss, of one kind
proc violators {min_max} {
  return [llength [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

# The slack of an endpoint by its name, a register pin, slice pin or port
proc endpoint_slack {name min_max} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no endpoint $name"
  }
  return [get_property $pin slack_$min_max]
}

# Mend one endpoint by swapping cells to their twins, one at a time
# Each candidate is a cell and its twin, or NULL where it has none. A swap
# must gain at the endpoint, lose nothing in total negative slack of its
# kind, add no endpoint that misses, keep the worst slack of the other kind
# at its value or at its target, and add no slew miss.
proc mend_endpoint {name min_max candidates} {
  set other [dict get {max min min max} $min_max]
  set target [dict get $::targets $min_max]
  set slew_count [sta::max_slew_violation_count]
  foreach candidate $candidates {
    set slack [endpoint_slack $name $min_max]
    if {$slack >= $target} {
      break
    }
    lassign $candidate inst twin
    if {$twin eq "NULL"} {
      continue
    }
    set floor [expr {min([worst_slack $other], [dict get $::targets $other])}]
    set tns [sta::total_negative_slack_cmd $min_max]
    set count [violators $min_max]
    try_swap $inst $twin "[dict get {max setup min hold} $min_max] at $name" {
      expr {[endpoint_slack $name $min_max] > $slack + 0.2
            && [worst_slack $other] >= $floor
            && [sta::total_negative_slack_cmd $min_max] >= $tns
            && [violators $min_max] <= $count
            && [sta::max_slew_violation_count] <= $slew_count}
    }
  }
  puts [format "%s at %s: %.1f ps" [dict get {max Setup min Hold} $min_max] $name [endpoint_slack $name $min_max]]
}

# Setup: speed up the data path or the launching clock
# First the slowest LVT cells of the path go to SLVT; then the LVT clock
# buffers above the launching register, from its leaf up, so that it
# launches earlier. The reset fanout of the routed top (run 20) is SLVT
# throughout and starts at a register clocked 71 ps after the client
# registers that it reaches.
foreach record [missing_paths max [dict get $targets max]] {
  lassign $record name cells launch
  set candidates {}
  foreach inst [concat $cells $launch] {
    lappend candidates [list $inst [twin_master [$inst getMaster] L SL]]
  }
  mend_endpoint $name max $candidates
}

# Slew: swap the LVT driver of each net over the target to SLVT
# Sign-off judges slew at the load pins. A net driven by a port or a slice
# pin has no driver here to swap. A swap must lower the slew and keep the
# worst setup and hold at their values or at their targets.
foreach miss [slew_misses] {
  lassign $miss name slew
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction==output"]
  set inst NULL
  if {[llength $drivers] == 1} {
    set inst [pin_cell $drivers]
  }
  if {$inst eq "NULL"} {
    puts [format "Slew at %s: %.1f ps, no cell of the top drives it" $name $slew]
    continue
  }
  set twin [twin_master [$inst getMaster] L SL]
  if {$twin ne "NULL"} {
    set setup_floor [expr {min([worst_slack max], [dict get $targets max])}]
    set hold_floor [expr {min([worst_slack min], [dict get $targets min])}]
    try_swap $inst $twin "slew at $name" {
      expr {[get_property [sta::find_pin $name] slew_max] < $slew - 1.0
            && [worst_slack max] >= $setup_floor
            && [worst_slack min] >= $hold_floor}
    }
  }
  puts [format "Slew at %s: %.1f ps, driven by %s (%s)" $name [get_property [sta::find_pin $name] slew_max] \
    [$inst getName] [[$inst getMaster] getName]]
}

# Hold: slow the data path or speed up the capture clock
# First an SLVT cell of the path goes back to LVT, slowest first; then the
# LVT clock buffers above the capturing register or slice go to SLVT, from
# its leaf up, so that its clock comes earlier.
foreach record [missing_paths min [dict get $targets min]] {
  lassign $record name cells launch capture
  set candidates {}
  foreach inst $cells {
    lappend candidates [list $inst [twin_master [$inst getMaster] SL L]]
  }
  foreach inst $capture {
    lappend candidates [list $inst [twin_master [$inst getMaster] L SL]]
  }
  mend_endpoint $name min $candidates
}

# Report what is left
puts "Cells swapped: [llength $swaps]"
foreach swap $swaps {
  puts "  [join $swap {  }]"
}
set misses [slew_misses]
puts "Pins over the slew target after the trim: [llength $misses]"
report_corner_stage "timing trim"
report_clock_stage "timing trim"

save_stage 5_3_trim.odb
