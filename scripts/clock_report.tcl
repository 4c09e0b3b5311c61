# Flat clock report

source [file join [file dirname [info script]] flat_load.tcl]

set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/reports/clock_report_$flat_corner.txt"}]
set skew_limit 100
set insertion_limit 595
# Hold cells may take 10% of the total cell area by the specification, and
# the block is held to 5% so that a later change keeps room
set hold_share_limit 5

# Slice latency in each placement against the budget's figure, in ps
# The tolerance is half the 10 ps by which the slice pins may differ, so that
# an error in the figure stays below the pins' own mismatch.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/fdb_slice/views"}]
set latency_file [expr {[info exists ::env(SLICE_LATENCY_FILE)] ? $::env(SLICE_LATENCY_FILE) : "$slice_views/fdb_slice_clock_latency.txt"}]
set latency_tolerance 5
set latency_judged [expr {$flat_corner eq "slow"}]

# Repair names every hold buffer it inserts hold<N>
set hold_pattern {^hold\d+$}

set lines {}
proc say {{text ""}} {
  lappend ::lines $text
  puts $text
}

# Judge a figure and keep its verdict in the report
proc figure {name value relation limit unit {where ""}} {
  verdict $name $value $relation $limit $unit $where
  lappend ::lines [lindex $::flat_checks end]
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
    dict set sinks $group {registers {} srams {} insertion {} register_insertion {}}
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
        if {$kind eq "registers"} {
          lappend register_insertion $late
        }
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
  say [format "  %-9s %7s %6s %8s %8s %8s %8s %8s %8s %8s %9s %9s %9s" level registers srams earliest latest skew "reg min" \
    "reg mean" "reg max" "sram max" "ins min" "ins mean" "ins max"]
  foreach group $groups {
    dict with sinks $group {
      set all [concat $registers $srams]
      set earliest [tcl::mathfunc::min {*}$all]
      set latest [tcl::mathfunc::max {*}$all]
      set register_min [tcl::mathfunc::min {*}$registers]
      set register_max [tcl::mathfunc::max {*}$registers]
      set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set sram_max [expr {[llength $srams] ? [format %.1f [tcl::mathfunc::max {*}$srams]] : "-"}]
      set worst_insertion [tcl::mathfunc::max {*}$insertion]
      set least_insertion [tcl::mathfunc::min {*}$insertion]
      set mean_insertion [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
      say [format "  %-9s %7d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8s %9.1f %9.1f %9.1f" $group [llength $registers] \
        [llength $srams] $earliest $latest [expr {$latest - $earliest}] $register_min $register_mean $register_max $sram_max \
        $least_insertion $mean_insertion $worst_insertion]
      dict set results $group skew [expr {$latest - $earliest}]
      dict set results $group insertion $worst_insertion
      dict set results $group register_min $register_min
      dict set results $group register_max $register_max
      if {[llength $srams]} {
        dict set results $group sram_lead [expr {$register_min - [tcl::mathfunc::max {*}$srams]}]
      }
    }
  }
  say "  Insertion (ins) counts over registers and SRAMs alike."
  say ""

  # Compare with the clock budgets
  say "Plan budgets (information only)"
  set slice_pins [slice_pin_arrivals $slices]
  set pin_arrivals {}
  foreach slice $slices {
    lappend pin_arrivals [lindex [dict get $slice_pins $slice] 1]
    say [format "  %-9s clock at its first cells %6.1f ps (300), SRAMs lead its earliest register by %5.1f ps (20 to 30)" \
      $slice [lindex $pin_arrivals end] [dict get $results $slice sram_lead]]
  }
  set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
  say [format "  slice clock pins within %.1f ps of each other (10)" $pin_spread]
  say [format "  registers of all levels within %.1f ps (40)" \
    [expr {[dict get $results total register_max] - [dict get $results total register_min]}]]
  say ""

  # Measure each slice's own latency in its placement
  # The budget's figure is the late arrival at the registers of the slice
  # alone, so each placement is measured on the late arrival too, from its pin.
  say "Slice latency in each placement, late arrival in ps"
  say "  Pin is the arrival at the slice's clk pin from the clk port, and the latency is the arrival at"
  say "  the slice's registers (SRAMs left out) less that at its pin."
  set budget_latency ""
  set latency_error ""
  if {!$latency_judged} {
    say "  Budget: given at the slow corner only, so this corner is for information"
  } elseif {[catch {
    set file [open [need_file $latency_file]]
    set text [read $file]
    close $file
    if {![regexp -line {^mean_ps ([0-9.]+)$} $text -> budget_latency]} {
      error "no mean_ps line in $latency_file"
    }
    say [format "  Budget: %.1f ps from %s, each placement's mean within %d ps of it" $budget_latency $latency_file \
      $latency_tolerance]
  } latency_error]} {
    set latency_error [lindex [split $latency_error \n] 0]
    say "  Budget: none ($latency_error)"
  }
  say [format "  %-9s %8s %8s %8s %8s %8s %8s" level pin "pin slew" "lat min" "lat mean" "lat max" "off"]
  foreach slice $slices {
    lassign [dict get $slice_pins $slice] - pin slew
    set latencies [lmap time [dict get $sinks $slice register_insertion] {expr {$time - $pin}}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set off -
    if {$budget_latency ne ""} {
      set off [format %+.1f [expr {$mean - $budget_latency}]]
    }
    say [format "  %-9s %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $slice $pin $slew [tcl::mathfunc::min {*}$latencies] $mean \
      [tcl::mathfunc::max {*}$latencies] $off]
    dict set results $slice placement_latency $mean
  }
  set means [lmap slice $slices {dict get $results $slice placement_latency}]
  say [format "  The placements' means lie within %.1f ps of each other." \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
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
  say "Hold cells (every instance that the hold repair names hold<N>, whatever its type), area in um2 without SRAMs"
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
  # Judge the hold buffer share
  # The target is a share of the total cell area. Each instance's own share
  # is printed beside it for information.
  foreach group $groups {
    if {$group eq "total"} {
      figure "hold buffer share total" [dict get $results total hold_share] <= $hold_share_limit %
    } else {
      say [format "  info  %-44s %10.1f %%" "hold buffer share $group" [dict get $results $group hold_share]]
    }
  }

  # Judge each placement's latency against the budget at the slow corner
  # A missing budget fails these figures alone, so the others still stand.
  if {$latency_judged && $budget_latency eq ""} {
    set line "  FAIL  slice latency of the placements, no budget to judge against: $latency_error"
    puts $line
    lappend lines $line
    lappend flat_checks $line
    incr flat_failures
  }
  foreach slice $slices {
    set mean [dict get $results $slice placement_latency]
    if {!$latency_judged} {
      say [format "  info  %-44s %10.1f ps" "slice latency $slice" $mean]
    } elseif {$budget_latency ne ""} {
      figure "slice latency $slice off the budget" [format %.1f [expr {abs($mean - $budget_latency)}]] <= $latency_tolerance ps \
        [format "mean %.1f ps against %.1f" $mean $budget_latency]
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
puts "clock_report $flat_corner: PASS ([llength $flat_checks] figures)"
exit 0
