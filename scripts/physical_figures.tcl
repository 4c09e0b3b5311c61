# Physical figures of the slice, the top and the flat drop

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set slice_odb [expr {[info exists ::env(FIGURES_SLICE_ODB)] ? $::env(FIGURES_SLICE_ODB) : "$build_root/fdb_slice/final/fdb_slice.odb"}]
set placed_odb [expr {[info exists ::env(FIGURES_PLACED_ODB)] ? $::env(FIGURES_PLACED_ODB) : "$build_root/fdb_slice/3_3_detail_place.odb"}]
set top_odb [expr {[info exists ::env(FIGURES_TOP_ODB)] ? $::env(FIGURES_TOP_ODB) : "$build_root/fdb_top/final/fdb_top.odb"}]
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "$build_root/signoff/fdb_top"}]
set slice_out [expr {[info exists ::env(FLAT_SLICE_OUT)] ? $::env(FLAT_SLICE_OUT) : "$build_root/signoff/fdb_slice"}]
set slice_count [expr {[info exists ::env(FLAT_SLICES)] ? $::env(FLAT_SLICES) : 8}]
# Slice utilisation at placement: the specification's 53%, within one point
# The frozen outline moves in steps of one 2.16 um row pair on its height,
# which is 0.65 points of utilisation, so the 53% is held as 52.0% to 54.0%
# and the unrounded figure is judged.
set utilisation_target 53.0
set utilisation_tolerance 1.0
set slvt_limit 25.0
set channel_limit 10.0
set ir_limit 3.0
set checks {}
set failures 0

proc verdict {name value relation limit unit {where ""}} {
  global checks failures
  set ok [expr "$value $relation $limit"]
  set words [expr {$relation eq "<=" ? "at most" : "at least"}]
  set line [format "  %-4s  %-40s %9.2f %-3s (%s %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $value $unit $words $limit]
  if {$where ne ""} {
    append line "  $where"
  }
  puts $line
  lappend checks $line
  if {!$ok} {
    incr failures
  }
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
  return $path
}

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need_file $path]
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

proc um2 {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Sort a level's instances: logic cells, SLVT cells and macros
# A master without signal pins (tap, fill, decap) is no logic cell.
proc count_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result {cells 0 slvt 0 cell_area 0.0 macro_area 0.0 physical_area 0.0 macros {}}
  set signal_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
      dict lappend result macros $inst
      continue
    }
    set name [$master getName]
    if {![dict exists $signal_masters $name]} {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      dict set signal_masters $name $signals
    }
    if {[dict get $signal_masters $name] == 0} {
      dict set result physical_area [expr {[dict get $result physical_area] + $area}]
      continue
    }
    dict incr result cells
    dict set result cell_area [expr {[dict get $result cell_area] + $area}]
    if {[string match *_SL $name]} {
      dict incr result slvt
    }
  }
  return $result
}

# Read signoff's drop of each rail from a level's report
proc rail_drops {out} {
  set file [open [need_file $out/report.json]]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report checks ir items]} {
    error "$out/report.json has no ir check"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      continue
    }
    if {![regexp {^([0-9.eE+-]+) % .*?([0-9.eE+-]+) mV at} [dict get $item text] -> percent millivolts]} {
      error "cannot read the drop of $net in $out/report.json: [dict get $item text]"
    }
    dict set drops $net [list $percent $millivolts]
  }
  if {![dict exists $drops VDD] || ![dict exists $drops VSS]} {
    error "$out/report.json lacks the drop of VDD or VSS"
  }
  return $drops
}

# Find the worst voltage at each instance in a voltage file
# The worst is the lowest voltage on a power net and the highest on a ground net.
proc instance_voltages {path net} {
  set file [open [need_file $path]]
  set header [split [string trim [gets $file]] ,]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $file
    error "$path has no Instance and Voltage columns: $header"
  }
  set pick [expr {$net eq "VDD" ? "min" : "max"}]
  set voltages {}
  set rows 0
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set instance [string map {\\ {}} [string trim [lindex $fields $instance_column]]]
    set voltage [string trim [lindex $fields $voltage_column]]
    if {![string is double -strict $voltage]} {
      close $file
      error "$path: cannot read the line $line"
    }
    if {[dict exists $voltages $instance]} {
      set voltage [tcl::mathfunc::$pick $voltage [dict get $voltages $instance]]
    }
    dict set voltages $instance $voltage
    incr rows
  }
  close $file
  if {$rows == 0} {
    error "$path holds no voltages"
  }
  return $voltages
}

puts "Physical figures"
puts "Slice $slice_odb, placed slice $placed_odb, top $top_odb"
if {[catch {

  # Measure the slice's utilisation, placed and routed
  set slice [read_block $slice_odb]
  set slice_cells [count_cells $slice]
  set placed [read_block $placed_odb]
  set placed_cells [count_cells $placed]
  set core_area [um2 $slice [$slice getCoreArea]]
  set placed_core_area [um2 $placed [$placed getCoreArea]]
  if {abs($placed_core_area - $core_area) > 0.01} {
    error [format "the placed slice's core (%.1f um2) differs from the routed slice's (%.1f um2)" $placed_core_area $core_area]
  }
  set utilisation [expr {100.0 * ([dict get $placed_cells cell_area] + [dict get $placed_cells macro_area]) / $core_area}]
  set routed_utilisation [expr {100.0 * ([dict get $slice_cells cell_area] + [dict get $slice_cells macro_area]) / $core_area}]
  foreach {stage cells} [list placed $placed_cells routed $slice_cells] {
    puts [format "Slice %s: core %.1f um2, %d cells of %.1f um2, %d macros of %.1f um2, %.1f um2 of taps, fill and decap left out" \
      $stage $core_area [dict get $cells cells] [dict get $cells cell_area] [llength [dict get $cells macros]] \
      [dict get $cells macro_area] [dict get $cells physical_area]]
  }
  puts "Utilisation is judged on the placed slice, after scan insertion and before the clock tree. The"
  puts "outline is drawn from the netlist at the specification's 53% and frozen, so the placed design"
  puts "holds that goal. The clock tree, the port buffers and the hold buffers are added after placement"
  puts "inside the frozen outline, and the hold buffers are held by their own target of 10% of the total"
  puts "cell area (flat clock report). The routed figure is given for information. The placed figure"
  puts "is judged unrounded against 53% within one point, because the outline's height moves in steps"
  puts "of 2.16 um, 0.65 points of utilisation."

  # Count the top's cells and find the slices
  set top [read_block $top_odb]
  set top_cells [count_cells $top]
  set slices {}
  foreach inst [dict get $top_cells macros] {
    if {[[$inst getMaster] getName] eq "fdb_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != $slice_count} {
    error "the top places [llength $slices] slices, expected $slice_count"
  }
  puts [format "Top: %d cells of %.1f um2, %d slices" [dict get $top_cells cells] [dict get $top_cells cell_area] [llength $slices]]

  # Count SLVT cells at each level
  set slice_share [expr {100.0 * [dict get $slice_cells slvt] / [dict get $slice_cells cells]}]
  set top_share [expr {100.0 * [dict get $top_cells slvt] / [dict get $top_cells cells]}]
  set all_slvt [expr {[dict get $top_cells slvt] + [llength $slices] * [dict get $slice_cells slvt]}]
  set all_cells [expr {[dict get $top_cells cells] + [llength $slices] * [dict get $slice_cells cells]}]
  set total_share [expr {100.0 * $all_slvt / $all_cells}]
  puts [format "SLVT cells: slice %d of %d, top %d of %d, all %d of %d" [dict get $slice_cells slvt] [dict get $slice_cells cells] \
    [dict get $top_cells slvt] [dict get $top_cells cells] $all_slvt $all_cells]

  # Measure the channels between the rows of each column
  set dbu [$top getDbUnitsPerMicron]
  set columns {}
  foreach inst $slices {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax] [$inst getName]]
  }
  set channels {}
  dict for {x_min column} $columns {
    set column [lsort -integer -index 0 $column]
    for {set index 1} {$index < [llength $column]} {incr index} {
      lassign [lindex $column [expr {$index - 1}]] lower_y_min lower_y_max x_max lower
      lassign [lindex $column $index] upper_y_min upper_y_max - upper
      lappend channels [list $lower $upper [expr {double($upper_y_min - $lower_y_max) / $dbu}] $x_min $lower_y_max $x_max $upper_y_min]
    }
  }
  if {![llength $channels]} {
    error "no two slices share a column"
  }
  set crowded 0
  puts "Channels between slices"
  foreach channel $channels {
    lassign $channel lower upper width x_min y_min x_max y_max
    set inside 0
    foreach inst [$top getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
        incr inside
      }
    }
    incr crowded $inside
    puts [format "  %-9s to %-9s %6.3f um, %d cells inside" $lower $upper $width $inside]
  }
  set widths [lmap channel $channels { lindex $channel 2 }]

  # Add the top's drop at each slice to the slice's own drop
  # A missing drop report fails this figure alone, so that the others are
  # still measured and judged.
  set flat_error ""
  if {[catch {
    set top_drops [rail_drops $top_out]
    set slice_drops [rail_drops $slice_out]
    puts "Static drop (top at each slice plus the slice's own)"
    puts [format "  %-4s %-9s %9s %7s %9s %7s" rail slice "top mV" "top %" "slice %" "flat %"]
    set flat {}
    foreach net {VDD VSS} {
      lassign [dict get $top_drops $net] top_percent top_millivolts
      if {$top_percent <= 0} {
        error "the top's drop of $net is $top_percent %, which gives no supply voltage"
      }

      # Take the supply from the report's share and the file's worst voltage,
      # which carry more digits than the report's millivolts
      set voltages [instance_voltages $top_out/ir/$net.voltage.csv $net]
      if {$net eq "VDD"} {
        set worst_voltage [tcl::mathfunc::min {*}[dict values $voltages]]
        set supply [expr {$worst_voltage / (1 - $top_percent / 100.0)}]
        set nominal $supply
      } else {
        set worst_voltage [tcl::mathfunc::max {*}[dict values $voltages]]
        set supply [expr {$worst_voltage / ($top_percent / 100.0)}]
        set nominal 0.0
      }
      set file_millivolts [expr {1000 * abs($nominal - $worst_voltage)}]
      if {abs($file_millivolts - $top_millivolts) > 0.01 * $top_millivolts + 0.05} {
        error [format "the top's worst $net drop is %.3f mV in its voltage file and %s mV in its report" $file_millivolts $top_millivolts]
      }
      set slice_percent [lindex [dict get $slice_drops $net] 0]
      set worst -1
      foreach inst $slices {
        set name [$inst getName]
        if {![dict exists $voltages $name]} {
          error "$top_out/ir/$net.voltage.csv has no voltage at $name"
        }
        set drop [expr {abs($nominal - [dict get $voltages $name])}]
        set percent [expr {100.0 * $drop / $supply}]
        set sum [expr {$percent + $slice_percent}]
        puts [format "  %-4s %-9s %9.2f %7.3f %9.3f %7.3f" $net $name [expr {1000 * $drop}] $percent $slice_percent $sum]
        if {$sum > $worst} {
          set worst $sum
          set worst_slice $name
        }
      }
      dict set flat $net [list $worst $worst_slice]
      puts [format "  %-4s levels' own figures: top %.3f %% (%.2f mV of %.3f V), slice %.3f %%" $net $top_percent $top_millivolts \
        $supply $slice_percent]
    }
  } flat_error]} {
    set flat_error [lindex [split $flat_error \n] 0]
  }

  # Judge the figures
  puts "Figures"
  verdict "slice utilisation, placed, low" [format %.4f $utilisation] >= [expr {$utilisation_target - $utilisation_tolerance}] % \
    "53% within one point, unrounded"
  verdict "slice utilisation, placed, high" [format %.4f $utilisation] <= [expr {$utilisation_target + $utilisation_tolerance}] % \
    "53% within one point, unrounded"
  puts [format "  info  %-40s %9.2f %%" "slice utilisation, routed" $routed_utilisation]
  verdict "SLVT share of cells, slice" [format %.2f $slice_share] <= $slvt_limit %
  verdict "SLVT share of cells, top" [format %.2f $top_share] <= $slvt_limit %
  verdict "SLVT share of cells, all" [format %.2f $total_share] <= $slvt_limit %
  verdict "widest channel between slices" [tcl::mathfunc::max {*}$widths] <= $channel_limit um
  verdict "narrowest channel between slices" [tcl::mathfunc::min {*}$widths] >= 0 um
  verdict "cells in the channels" $crowded <= 0 ""
  if {$flat_error ne ""} {
    set line "  FAIL  flat static drop could not be measured: $flat_error"
    puts $line
    lappend checks $line
    incr failures
  } else {
    foreach net {VDD VSS} {
      lassign [dict get $flat $net] worst worst_slice
      verdict "flat static drop $net" [format %.3f $worst] <= $ir_limit % "at $worst_slice"
    }
  }
} message]} {
  puts "  FAIL  $message"
  puts "physical_figures: FAIL (the figures could not be measured)"
  exit 1
}

if {$failures} {
  puts "physical_figures: FAIL ($failures of [llength $checks] figures missed)"
  exit 1
}
puts "physical_figures: PASS ([llength $checks] figures)"
exit 0
