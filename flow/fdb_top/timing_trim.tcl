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

# Load both corners with the extracted parasitics
# The flow's SDC is the functional one with scan_enable free, so that the
# shift paths are timed beside the functional ones.
read_corner_libraries
read_db $stage_dir/5_2_route.odb
foreach corner [sta::scenes] {
  read_spef -corner $corner $stage_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_stage "detailed route"

# Targets, in ps
# Sign-off's slew limit is the libraries' 320 ps. The finish stage reads
# the same extraction as this stage, so small margins serve.
set targets {max 3.0 min 2.0}
set slew_target 300.0

set db [ord::get_db]
set swaps {}

# The twin of a master in another Vt, or NULL
proc twin_master {master from to} {
  if {![regsub "_${from}\$" [$master getName] "_${to}" name]} {
    return NULL
  }
  return [$::db findMaster $name]
}

# The worst slack over both corners, in ps
proc worst_slack {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# The database cell of a pin, or NULL for a port or a slice pin
proc pin_cell {pin} {
  if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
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

# The leaf clock buffer of a path's capturing register or slice, or NULL
proc capture_leaf {path} {
  set endpoint [get_property $path endpoint]
  if {[sta::object_type $endpoint] ne "Pin" || [$endpoint is_top_level_port]} {
    return NULL
  }
  set clock_pins [get_pins -quiet -of_objects [$endpoint instance] -filter "is_clock"]
  if {[llength $clock_pins] != 1} {
    return NULL
  }
  set leaf [get_pins -quiet -of_objects [get_nets -of_objects $clock_pins] -filter "direction==output"]
  if {[llength $leaf] != 1} {
    return NULL
  }
  return [pin_cell $leaf]
}

# The missing paths of one kind, one an endpoint, worst first
# Each is the endpoint's name, the data cells slowest first and the
# capture leaf. They are read before any swap, since a swap rebuilds the
# timing graph under the paths found.
proc missing_paths {min_max target} {
  set records {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    lappend records [list [get_full_name [get_property $path endpoint]] [path_cells $path] [capture_leaf $path]]
  }
  return $records
}

# The slack of an endpoint by its name, a register pin, slice pin or port
proc endpoint_slack {name min_max} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no endpoint $name"
  }
  return [get_property $pin slack_$min_max]
}

# The input pins over the slew target, with the worst slew of each
proc slew_misses {} {
  global slew_target
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_target} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# Swap a cell to a twin, and keep the swap only if the check passes
# The check is a script that returns 1 to keep the swap.
proc try_swap {inst twin reason check} {
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {[uplevel 1 $check]} {
    lappend ::swaps [list [$inst getName] [$master getName] [$twin getName] $reason]
    puts "Swapped [$inst getName] from [$master getName] to [$twin getName]: $reason"
    return 1
  }
  $inst swapMaster $master
  return 0
}

# Mend one endpoint by swapping cells to their twins, one at a time
# Each candidate is a cell and its twin, or NULL where it has none. A swap
# must gain at the endpoint, keep the worst slack of the other kind at its
# value or at its target, and add no slew miss.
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
    try_swap $inst $twin "[dict get {max setup min hold} $min_max] at $name" {
      expr {[endpoint_slack $name $min_max] > $slack + 0.2
            && [worst_slack $other] >= $floor
            && [sta::max_slew_violation_count] <= $slew_count}
    }
  }
  puts [format "%s at %s: %.1f ps" [dict get {max Setup min Hold} $min_max] $name [endpoint_slack $name $min_max]]
}

# Setup: swap the slowest LVT cells of each missing path to SLVT
foreach record [missing_paths max [dict get $targets max]] {
  lassign $record name cells
  set candidates {}
  foreach inst $cells {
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
# leaf buffer that clocks the capturing register or slice goes to SLVT, so
# that its clock comes earlier.
foreach record [missing_paths min [dict get $targets min]] {
  lassign $record name cells leaf
  set candidates {}
  foreach inst $cells {
    lappend candidates [list $inst [twin_master [$inst getMaster] SL L]]
  }
  if {$leaf ne "NULL"} {
    lappend candidates [list $leaf [twin_master [$leaf getMaster] L SL]]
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
