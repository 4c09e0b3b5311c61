# Hold cell classes

# Every cell that the hold repair inserts is named hold<N>. A chain is the
# set of hold cells reached from one net that no hold cell drives, through
# hold cells only, and it is counted by the class of the pins it ends on.
# For the chains of each class with the most cells, the hold path to their
# first endpoint is split into what sets its deficit.
source $::env(FLOW_DIR)/common.tcl

set odb $::env(HOLD_ODB)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set output $::env(HOLD_REPORT)
set samples 3
set hold_pattern {^hold\d+$}

# Load the fast corner alone, as sign-off times it
source $::env(PLATFORM_TCL)
set libraries $::env(BC_NLDM_LIB_FILES)
foreach view $::env(ADDITIONAL_LIBS) {
  lappend libraries [string map {_slow. _fast. _SS_ _FF_} $view]
}
foreach library $libraries {
  read_liberty $library
}
read_db $odb
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  set_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) fast
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $output w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Classify one sink of a hold chain
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* $cell]} {
      return "SRAM input"
    }
    return "slice input"
  }
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    switch -- $pin {
      SI {return "scan SI"}
      SE {return "scan enable"}
      D {return "flop D"}
    }
  }
  if {[string match ICG* $cell] && $pin eq "ENA"} {
    return "clock-gate enable"
  }
  if {[regexp {^output\d+$} [$inst getName]]} {
    return "output port"
  }
  if {[regexp {^input\d+$} [$inst getName]]} {
    return "input port buffer"
  }
  return "other logic"
}

# Classify the driver of a chain
proc driver_class {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "input port"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [expr {[string match fakeram* $cell] ? "SRAM" : "slice"}]
    }
    if {[regexp {^input\d+$} [$inst getName]]} {
      return "input port"
    }
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
      return "register"
    }
    return "logic"
  }
  return "none"
}

# Find the hold cells and the nets they hang from
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  }
}
proc is_hold {iterm} {
  global hold_cells
  return [dict exists $hold_cells [[$iterm getInst] getName]]
}
set roots [dict create]
dict for {name inst} $hold_cells {
  set input [[$inst findITerm A] getNet]
  set driven_by_hold 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_hold $iterm]} {
      set driven_by_hold 1
    }
  }
  if {!$driven_by_hold} {
    dict set roots [$input getName] $input
  }
}

# Walk each chain from its net to its sinks
set classes [dict create]
set cell_areas [dict create]
set walked 0
dict for {root_name root} $roots {
  set cells {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold $iterm]} {
        set inst [$iterm getInst]
        lappend cells $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$net ne $root} {
        lappend sinks $iterm
      }
    }
    if {$net ne $root && [llength [$net getBTerms]]} {
      lappend sinks [lindex [$net getBTerms] 0]
    }
  }
  set kinds {}
  foreach sink $sinks {
    if {[string match *dbBTerm* $sink]} {
      lappend kinds "output port"
    } else {
      lappend kinds [sink_class $sink]
    }
  }
  set kinds [lsort -unique $kinds]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed: [join $kinds {, }]"}]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    dict incr cell_areas [[$inst getMaster] getName]
  }
  incr walked [llength $cells]
  dict lappend classes $class [list [llength $cells] $area [llength $sinks] [driver_class $root] [lindex $cells 0]]
}
if {$walked != [dict size $hold_cells]} {
  error "chains hold $walked of [dict size $hold_cells] hold cells"
}

# Write the table
set dbu [$block getDbUnitsPerMicron]
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
      && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
say "Hold cells of $design"
say "Database [file tail $odb], fast corner, $parasitics, constraints [file tail $::env(SDC_FILE)]"
say ""
say [format "%-34s %7s %7s %9s %7s %11s" "Endpoint of the chain" chains cells "area um2" pins "from inputs"]
set hold_area 0.0
set rows {}
dict for {class chains} $classes {
  set cells 0
  set area 0.0
  set pins 0
  set from_inputs 0
  foreach chain $chains {
    lassign $chain count chain_area sink_count driver
    incr cells $count
    set area [expr {$area + $chain_area * 1e6 / ($dbu * $dbu)}]
    incr pins $sink_count
    if {$driver eq "input port"} {
      incr from_inputs $count
    }
  }
  set hold_area [expr {$hold_area + $area}]
  lappend rows [list $class [llength $chains] $cells $area $pins $from_inputs]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row class chains cells area pins from_inputs
  say [format "%-34s %7d %7d %9.1f %7d %11d" $class $chains $cells $area $pins $from_inputs]
}
say [format "%-34s %7d %7d %9.1f" total [dict size $roots] [dict size $hold_cells] $hold_area]
say [format "Hold cell share of the cell area without taps, fill and macros (%.1f um2): %.2f%%" $total_area \
  [expr {$total_area > 0 ? 100.0 * $hold_area / $total_area : 0.0}]]
say "Hold cells by type: [join [lsort -stride 2 -index 0 $cell_areas] {, }]"

# Split the deficit of sample chains
# For each class, the chains with the most cells and one of the median
# count are traced. A chain's sinks sit on its last net and its cells are buffers, so every
# hold cell of the path switches as the endpoint does, and their delay is
# the arrival at each output less that at its input. The path's slack
# without them is its slack less that delay. The clock terms come from the
# path: latency at the launching and at the capturing clock pin, their
# nominal skew and the derates on them, the library hold time, and the
# uncertainty less the common path pessimism, which takes back the derates
# of the shared part of the clock path. The slack is the data delay less
# the sum of the last four.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
say ""
say "Deficit of the longest chains of each class, in ps"
say [format "%-20s %-28s %-36s %5s %6s %6s %7s %6s %6s %5s %6s %6s %8s %6s" class start end cells slack "cells" deficit \
  launch capture skew derate "lib" "unc-crpr" data]
dict for {class chains} $classes {
  set ranked [lsort -integer -decreasing -index 0 $chains]
  set picks [lsort -unique -integer [list 0 1 [expr {[llength $ranked] / 2}]]]
  foreach index $picks {
    if {$index >= [llength $ranked]} {
      continue
    }
    lassign [lindex $ranked $index] count area sink_count driver first_cell
    set through [get_pins [$first_cell getName]/Y]
    set path_end [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      error "no hold path passes [$first_cell getName]"
    }
    set end_name [get_full_name [$path_end pin]]
    set start_path [[$path_end path] start_path]
    set start_name [get_full_name [$start_path pin]]
    set start_arrival [$start_path arrival]
    set edge [expr {[string match *fall* [$path_end end_transition]] || [$path_end end_transition] eq "v" ? "fall" : "rise"}]
    set slack [$path_end slack]
    set capture [$path_end target_clk_delay]
    set library [$path_end margin]
    set rest [expr {[$path_end data_required_time] - $capture - $library}]
    set arrival [$path_end data_arrival_time]
    set points {}
    foreach point [[$path_end path] pins] {
      lappend points [get_full_name $point]
    }

    # Sum the hold cells' delays, after every figure of the path is read
    # Reading a pin's arrival can free the path.
    set hold_delay 0.0
    foreach point_name $points {
      if {[regexp {^(hold\d+)/Y$} $point_name -> cell]} {
        set delay [expr {[get_property [get_pins $point_name] arrival_min_$edge] - [get_property [get_pins $cell/A] arrival_min_$edge]}]
        set hold_delay [expr {$hold_delay + $delay}]
      }
    }
    set hold_delay [expr {$hold_delay * 1e-12}]

    # Take the launch at the launching register's clock pin, or at the port
    if {[regexp {^(.*)/QN?$} $start_name -> launcher]} {
      set launch [expr {[get_property [get_pins $launcher/CLK] arrival_min_rise] * 1e-12}]
    } else {
      set launch $start_arrival
    }
    set data [expr {$arrival - $launch}]

    # Split the skew into its nominal part and the derates
    # The constraints derate every clock cell and wire by 5% each way. A
    # port's launch is its input delay at the mean arrival, which carries
    # no derate.
    if {[info exists launcher]} {
      set launch_nominal [expr {$launch / 0.95}]
    } else {
      set launch_nominal $launch
    }
    set capture_nominal [expr {$capture / 1.05}]
    set derate [expr {($capture - $capture_nominal) + ($launch_nominal - $launch)}]
    set skew [expr {$capture_nominal - $launch_nominal}]
    unset -nocomplain launcher
    say [format "%-20s %-28s %-36s %5d %6s %6s %7s %6s %6s %5s %6s %6s %8s %6s" [string range $class 0 19] \
      [string range $start_name end-27 end] [string range $end_name end-35 end] $count [ps $slack] [ps $hold_delay] [ps [expr {$slack - $hold_delay}]] \
      [ps $launch] [ps $capture] [ps $skew] [ps $derate] [ps $library] [ps $rest] [ps $data]]
  }
}
close $report
