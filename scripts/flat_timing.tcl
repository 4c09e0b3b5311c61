# Flat timing of the top and its slices

source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] path_detail.tcl]

set report_dir [expr {[info exists ::env(FLAT_REPORT_DIR)] ? $::env(FLAT_REPORT_DIR) : "build/reports/flat_timing"}]
set run ${flat_mode}_${flat_corner}

# Hold keeps 3 ps at every corner, because the eight placements put a
# slice's registers up to 1.3 ps off its latency figure and the slice's
# port paths meet the top's drivers only here
set hold_margin 3
puts "Flat timing, mode $flat_mode, corner $flat_corner"
puts "Top from $flat_top_out, slice from $flat_slice_out"

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Describe one path end in a line
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f ps  %s -> %s" [get_property $path slack] $start $end]
}

if {[catch {
  set slices [load_flat_design $flat_corner $flat_mode]
  file mkdir $report_dir
  set report $report_dir/$run.rpt

  # Check the parasitics
  lassign [check_annotation] unannotated partial
  verdict "drivers without parasitics $run" $unannotated <= 0 ""
  verdict "drivers partly without parasitics $run" $partial <= 0 ""

  # Time the whole design
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  if {abs($setup_worst) > 1e-3 || abs($hold_worst) > 1e-3} {
    error "no timed path (worst slack $setup_worst, $hold_worst)"
  }
  set setup_total [sta::total_negative_slack_cmd max]
  set hold_total [sta::total_negative_slack_cmd min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  puts "Timed in [elapsed]: $setup_failing setup and $hold_failing hold endpoints fail"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

  # Find the worst paths across each slice's boundary
  set boundary {}
  foreach slice $slices {
    set pins {}
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin direction] in {input output} && ![string match */clk [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    dict set boundary $slice $pins
  }
  puts "Paths across the slice boundary"
  puts [format "  %-10s %-6s %10s  %s" slice check slack "worst path"]
  set crossing_worst {max 1e30 min 1e30}
  foreach slice $slices {
    foreach side {max min} {
      set paths [find_timing_paths -through [dict get $boundary $slice] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "no path crosses the boundary of $slice ($side)"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "  %-10s %-6s %s" $slice [expr {$side eq "max" ? "setup" : "hold"}] [path_line $path]]
      if {$slack < [dict get $crossing_worst $side]} {
        dict set crossing_worst $side $slack
      }
    }
  }
  set all_boundary [concat {*}[dict values $boundary]]
  foreach side {max min} {
    puts "Worst crossing paths, [expr {$side eq "max" ? "setup" : "hold"}]"
    set paths [find_timing_paths -through $all_boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts "  [path_line $path]  ([owner $start] to [owner $end])"
    }
    report_checks -through $all_boundary -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  puts "Worst setup endpoints"
  report_worst_setup 5

  # Give the worst paths that the SRAMs launch, with their 10% derates
  set sram_clocks {}
  foreach cell [sram_cells $slices] {
    lappend sram_clocks [get_pins [get_full_name $cell]/clk]
  }
  foreach side {max min} {
    puts "Worst SRAM-launched paths, [expr {$side eq "max" ? "setup" : "hold"}]"
    set paths [find_timing_paths -from $sram_clocks -path_delay $side -group_path_count 3 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no path starts at an SRAM ($side)"
    }
    foreach path $paths {
      puts "  [path_line $path]"
    }
  }

  # Time scan_enable to every scan-enable and test-enable pin in shift
  # func holds scan_enable at 0, so that its pins carry no path there.
  if {$flat_mode eq "shift"} {
    set enable [scan_enable_timing]
  }
  puts "Paths written to $report ([elapsed])"

  # Judge the figures
  puts "Figures, mode $flat_mode, corner $flat_corner"
  verdict "setup WNS $run" [ps $setup_worst] >= 0 ps
  verdict "setup TNS $run" [ps $setup_total] >= 0 ps "$setup_failing failing endpoints"
  verdict "hold worst slack $run" [ps $hold_worst] >= $hold_margin ps
  verdict "hold TNS $run" [ps $hold_total] >= 0 ps "$hold_failing failing endpoints"
  verdict "setup across slice boundary $run" [format %.1f [dict get $crossing_worst max]] >= 0 ps
  verdict "hold across slice boundary $run" [format %.1f [dict get $crossing_worst min]] >= $hold_margin ps
  if {$flat_mode eq "shift"} {
    verdict "scan-enable pins untimed $run" [dict get $enable untimed] <= 0 "" "of [dict get $enable pins]"
    verdict "setup from scan_enable $run" [format %.1f [dict get $enable max]] >= 0 ps
    verdict "hold from scan_enable $run" [format %.1f [dict get $enable min]] >= $hold_margin ps
  }
} message]} {
  puts "  FAIL  $message"
  puts "flat_timing $run: FAIL (the check could not run)"
  exit 1
}

if {$flat_failures} {
  puts "flat_timing $run: FAIL ($flat_failures of [llength $flat_checks] figures missed)"
  exit 1
}
puts "flat_timing $run: PASS ([llength $flat_checks] figures)"
exit 0
