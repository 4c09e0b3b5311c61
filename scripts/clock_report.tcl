# Flat clock report

source [file join [file dirname [info script]] flat_load.tcl]

set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/reports/clock_report_$flat_corner.txt"}]
set judged [expr {$flat_corner eq "slow"}]
set skew_limit 100
set insertion_limit 595
set hold_share_limit 10

# Repair names every hold buffer it inserts hold<N>
set hold_pattern {^hold\d+$}

set lines {}
proc say {{text ""}} {
  lappend ::lines $text
  puts $text
}

# Judge a figure at the slow corner, print it at the fast one
proc figure {name value relation limit unit} {
  if {$::judged} {
    verdict $name $value $relation $limit $unit
    lappend ::lines [lindex $::flat_checks end]
  } else {
    say [format "  info  %-44s %10.1f %s" $name $value $unit]
  }
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $pin] has no clock arrival ($value)"
  }
  return $value
}

if {[catch {
  set slices [load_flat_design $flat_corner func]
  lassign [check_annotation] unannotated partial
  if {$unannotated || $partial} {
    error "$unannotated drivers without parasitics and $partial partly annotated"
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  say "Flat clock report, corner $flat_corner, mode func"
  say "Top from $flat_top_out, slice from $flat_slice_out"
  say "Latency is the rising edge's arrival at a clock pin less its arrival at the clk port,"
  say "taken midway between the early and late arrival. Insertion is the late arrival."
  say ""

  # Measure every register and SRAM clock pin
  set clock_port [sta::get_port_pin_error port [get_ports clk]]
  set port_early [arrival $clock_port min]
  set port_late [arrival $clock_port max]
  set groups [concat top $slices total]
  foreach group $groups {
    dict set sinks $group {registers {} srams {} insertion {}}
  }
  set gates 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      incr gates
      continue
    }
    set early [expr {[arrival $pin min] - $port_early}]
    set late [expr {[arrival $pin max] - $port_late}]
    set latency [expr {($early + $late) / 2}]
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "srams" : "registers"}]
    foreach group [list [owner [get_full_name $pin]] total] {
      dict with sinks $group {
        lappend $kind $latency
        lappend insertion $late
      }
    }
  }
  if {![llength [dict get $sinks total registers]] || ![llength [dict get $sinks total srams]]} {
    error "no register or no SRAM clock pin found"
  }
  say "Clock sinks, latency in ps"
  if {$gates} {
    say "  $gates clock gates are no sinks and are left out"
  }
  say [format "  %-9s %7s %6s %8s %8s %8s %8s %8s %8s %9s" level registers srams earliest latest skew "reg min" "reg max" "sram max" insertion]
  foreach group $groups {
    dict with sinks $group {
      set all [concat $registers $srams]
      set earliest [tcl::mathfunc::min {*}$all]
      set latest [tcl::mathfunc::max {*}$all]
      set register_min [tcl::mathfunc::min {*}$registers]
      set register_max [tcl::mathfunc::max {*}$registers]
      set sram_max [expr {[llength $srams] ? [format %.1f [tcl::mathfunc::max {*}$srams]] : "-"}]
      set worst_insertion [tcl::mathfunc::max {*}$insertion]
      say [format "  %-9s %7d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8s %9.1f" $group [llength $registers] [llength $srams] \
        $earliest $latest [expr {$latest - $earliest}] $register_min $register_max $sram_max $worst_insertion]
      dict set results $group skew [expr {$latest - $earliest}]
      dict set results $group insertion $worst_insertion
      dict set results $group register_min $register_min
      dict set results $group register_max $register_max
      if {[llength $srams]} {
        dict set results $group sram_lead [expr {$register_min - [tcl::mathfunc::max {*}$srams]}]
      }
    }
  }
  say ""

  # Compare with the plan's own budgets
  say "Plan budgets (information only)"
  set pin_arrivals {}
  foreach slice $slices {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads [expr {[arrival $pin max] - $port_late}]
      }
    }
    if {![llength $loads]} {
      error "no cell takes the clock inside $slice"
    }
    lappend pin_arrivals [tcl::mathfunc::max {*}$loads]
    say [format "  %-9s clock at its first cells %6.1f ps (300), SRAMs lead its earliest register by %5.1f ps (20 to 30)" \
      $slice [lindex $pin_arrivals end] [dict get $results $slice sram_lead]]
  }
  set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
  say [format "  slice clock pins within %.1f ps of each other (10)" $pin_spread]
  say [format "  registers of all levels within %.1f ps (40)" \
    [expr {[dict get $results total register_max] - [dict get $results total register_min]}]]
  say ""

  # Sum the cell area and the hold buffers of each level
  foreach group $groups {
    dict set areas $group {cells 0 area 0.0 holds 0 hold_area 0.0}
  }
  set cell_areas {}
  set unlike {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set reference [get_property $cell ref_name]
    if {[string match fakeram* $reference]} {
      continue
    }
    if {![dict exists $cell_areas $reference]} {
      set library_cell [get_lib_cells -quiet */$reference]
      if {[llength $library_cell] != 1} {
        error "no single library cell for $reference"
      }
      dict set cell_areas $reference [get_property $library_cell area]
    }
    set name [get_full_name $cell]
    set leaf [lindex [split $name /] end]
    set hold [regexp $hold_pattern $leaf]
    if {!$hold && [string match hold* $leaf]} {
      lappend unlike $name
    }
    foreach group [list [owner $name] total] {
      dict with areas $group {
        incr cells
        set area [expr {$area + [dict get $cell_areas $reference]}]
        incr holds $hold
        if {$hold} {
          set hold_area [expr {$hold_area + [dict get $cell_areas $reference]}]
        }
      }
    }
  }
  say "Hold buffers (instances named hold<N>), area in um2 without SRAMs"
  if {[llength $unlike]} {
    say "  [llength $unlike] other instances start with hold and are not counted, such as [lindex $unlike 0]"
  }
  say [format "  %-9s %8s %10s %8s %10s %7s" level cells area "hold" "hold area" share]
  foreach group $groups {
    dict with areas $group {
      if {$area <= 0} {
        error "$group has no cell area"
      }
      set share [expr {100.0 * $hold_area / $area}]
      say [format "  %-9s %8d %10.1f %8d %10.1f %6.2f%%" $group $cells $area $holds $hold_area $share]
      dict set results $group hold_share $share
    }
  }
  say ""

  # Judge the figures
  say "Figures, corner $flat_corner"
  foreach group $groups {
    figure "skew $group" [dict get $results $group skew] <= $skew_limit ps
  }
  foreach group $groups {
    figure "insertion $group" [dict get $results $group insertion] <= $insertion_limit ps
  }
  # The target is a share of the total cell area; each instance's own
  # share is printed beside it
  if {$judged} {
    foreach group $groups {
      if {$group eq "total"} {
        figure "hold buffer share total" [dict get $results total hold_share] <= $hold_share_limit %
      } else {
        say [format "  info  %-44s %10.1f %%" "hold buffer share $group" [dict get $results $group hold_share]]
      }
    }
  }
} message]} {
  puts "  FAIL  $message"
  puts "clock_report $flat_corner: FAIL (the report could not be made)"
  exit 1
}

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts "Report written to $report_file"
if {$flat_failures} {
  puts "clock_report $flat_corner: FAIL ($flat_failures of [llength $flat_checks] figures missed)"
  exit 1
}
puts "clock_report $flat_corner: [expr {$judged ? "PASS ([llength $flat_checks] figures)" : "done, for information"}]"
exit 0
