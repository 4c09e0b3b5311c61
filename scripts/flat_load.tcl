# Flat design loading for sta

set flat_root [file normalize [file join [file dirname [info script]] ..]]
cd $flat_root
set flat_top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "build/signoff/fdb_top"}]
set flat_slice_out [expr {[info exists ::env(FLAT_SLICE_OUT)] ? $::env(FLAT_SLICE_OUT) : "build/signoff/fdb_slice"}]
set flat_slices [expr {[info exists ::env(FLAT_SLICES)] ? $::env(FLAT_SLICES) : 8}]
set flat_corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set flat_threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]
sta::set_thread_count $flat_threads
set flat_checks {}
set flat_failures 0

# Record one figure against its limit and print the verdict
proc verdict {name value relation limit unit {where ""}} {
  global flat_checks flat_failures
  if {![string is double -strict $value]} {
    set line [format "  FAIL  %-44s no value (%s)" $name $value]
    incr flat_failures
  } else {
    set ok [expr "$value $relation $limit"]
    set words [expr {$relation eq "<=" ? "at most" : "at least"}]
    set line [format "  %-4s  %-44s %10.1f %-3s (%s %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $value $unit $words $limit]
    if {$where ne ""} {
      append line "  $where"
    }
    if {!$ok} {
      incr flat_failures
    }
  }
  puts $line
  lappend flat_checks $line
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
  return $path
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::flat_start}] s"
}
set flat_start [clock seconds]

# Copy the sequential libraries without the condition on the clock gates'
# CLK to GCLK arc. OpenSTA passes no edge through an ICG whose enable or test
# enable is held at 1, which would leave its gated registers untimed.
proc ungated_library {path} {
  set copy build/flat/liberty/[file rootname [file tail [string map {.gz {}} $path]]].lib
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  if {[string match *.gz $path]} {
    set text [exec gzip -dc $path]
  } else {
    set file [open $path]
    set text [read $file]
    close $file
  }
  set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$removed == 0} {
    error "no clock gate condition found in $path"
  }
  set temporary $copy.[pid]
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $copy
  return $copy
}

# Read the corner's libraries
proc read_corner_libraries {tag} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_msg 1212
  set count 0
  foreach vt {RVT LVT SLVT} {
    foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$release.lib*]
      if {[llength $found] != 1} {
        error "expected one $kind $vt $tag library of $release in $directory, found [llength $found]"
      }
      set library [lindex $found 0]
      if {$kind eq "SEQ"} {
        set library [ungated_library $library]
      }
      read_liberty $library
      incr count
    }
  }
  read_liberty [need_file $directory/fakeram_256x64.lib]
  puts "Read [expr {$count + 1}] libraries at $tag ([elapsed])"
}

# Read the top and slice netlists and link them flat
proc read_flat_netlists {} {
  read_verilog [need_file $::flat_top_out/layout/final.v]
  read_verilog [need_file $::flat_slice_out/layout/final.v]
  link_design fdb_top
  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "fdb_slice"} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != $::flat_slices} {
    error "the top holds [llength $slices] instances of fdb_slice, expected $::flat_slices"
  }
  foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
      error "$slice did not link to the slice netlist"
    }
  }
  set leaves 0
  foreach cell [get_cells -hierarchical *] {
    # Each level is flat, so the slices are the only modules, and any
    # other hierarchical instance is a black box for a missing cell.
    if {[get_property $cell is_hierarchical]} {
      if {[get_property $cell ref_name] ne "fdb_slice"} {
        error "[get_full_name $cell] ([get_property $cell ref_name]) links to no library cell"
      }
      continue
    }
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      error "[get_full_name $cell] ([get_property $cell ref_name]) has no library cell"
    }
    incr leaves
  }
  puts "Linked fdb_top with [llength $slices] slices and $leaves cells ([elapsed])"
  return $slices
}

# Read each level's parasitics, the slice's once for every copy
proc read_flat_parasitics {tag slices} {
  set top_spef [need_file $::flat_top_out/parasitics/$tag.spef]
  set slice_spef [need_file $::flat_slice_out/parasitics/$tag.spef]
  foreach spef [list $top_spef $slice_spef] {
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+/\s*$} $header]} {
      error "$spef does not use / as its divider"
    }
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  puts "Read parasitics of the top and [llength $slices] slices at $tag ([elapsed])"
}

# Check that every driver of a loaded net has parasitics
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation:\n$text"
  }
  set unannotated 0
  set unloaded 0
  set section [lindex [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $text] 1]
  foreach name [split [string trim $section] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "cannot find the unannotated driver $name"
    }
    if {$net in {"" NULL}} {
      incr unloaded
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr unannotated
      if {$unannotated <= 5} {
        puts "  no parasitics on the net of $name"
      }
    } else {
      incr unloaded
    }
  }
  if {$unannotated + $unloaded != $listed} {
    error "read $unannotated loaded and $unloaded unloaded of $listed unannotated drivers"
  }
  puts "Parasitics: $unannotated drivers of loaded nets unannotated, $partial partly annotated, $unloaded drive no load"
  return [list $unannotated $partial]
}

# Read the top's constraints of one mode as the sign-off reads them
proc read_flat_constraints {mode tag role} {
  set sdc [need_file constraints/fdb_top_$mode.sdc]
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $tag SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  uplevel #0 [list source $sdc]

  # The SRAMs take 10% early and late derates, as in the slice's
  # constraints, because their library has a typical view only. The top's
  # constraints link no SRAM, so the derates are set here, after them.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach key [array names ::clock_arrival::chosen] {
    puts "Port budgets count from [lindex [split $key ,] 1]"
  }
  puts "Read [file tail $sdc] ([elapsed])"
}

# List the SRAM instances of the flat design
# Each slice holds flat_slice_srams of them.
set flat_slice_srams [expr {[info exists ::env(FLAT_SLICE_SRAMS)] ? $::env(FLAT_SLICE_SRAMS) : 10}]
proc sram_cells {slices} {
  set cells {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell ref_name] eq "fakeram_256x64"} {
      lappend cells $cell
    }
  }
  set expected [expr {[llength $slices] * $::flat_slice_srams}]
  if {[llength $cells] != $expected} {
    error "found [llength $cells] SRAM instances, expected $expected"
  }
  return $cells
}

# Read the rising delay of one arc before any derate, early (min) or late
# (max), as the timing graph holds it
proc library_delay {from to side} {
  sta::redirect_string_begin
  report_edges -from $from -to $to
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*\^ -> \^ ([-0-9.e]+):([-0-9.e]+)\s*$} $text -> early late]} {
    error "cannot read the arc delay from [get_full_name $from] to [get_full_name $to]:\n$text"
  }
  set delay [expr {$side eq "max" ? $late : $early}]
  if {$delay <= 0} {
    error "the arc from [get_full_name $from] to [get_full_name $to] has no delay:\n$text"
  }
  return $delay
}

# Stop unless every SRAM's clock-to-output arc takes the 10% derates
# The late arrival at the first read-data pin, less the late arrival at
# the clock pin, is the arc's Liberty delay times the late derate, and the
# early one likewise.
proc check_sram_derate {slices} {
  set cells [sram_cells $slices]
  set wrong {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set clock [get_pins $name/clk]
    set data [get_pins "$name/rd_out\[0\]"]
    foreach {side expected} {max 1.10 min 0.90} {
      set delay [expr {[arrival $data $side] - [arrival $clock $side]}]
      set derate [expr {$delay / [library_delay $clock $data $side]}]
      if {abs($derate - $expected) > 0.001} {
        lappend wrong [format "%s %s derate %.4f, expected %.2f" $name [expr {$side eq "max" ? "late" : "early"}] $derate $expected]
      }
    }
  }
  if {[llength $wrong]} {
    error "[llength $wrong] SRAM arcs lack the 10% derate, the first: [join [lrange $wrong 0 4] {; }]"
  }
  puts "SRAM derates: [llength $cells] SRAMs, each clock-to-output arc late 1.10 and early 0.90"
  return [llength $cells]
}

# Time scan_enable to every scan-enable pin of a scan flop and every test
# enable of a clock gate
# Returns the number of such pins, how many of them no timed path reaches,
# and the worst setup (max) and hold (min) slack of the paths from
# scan_enable, in ps.
proc scan_enable_timing {} {
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [regexp {^(SDF|ICG)} [get_property $cell ref_name]]} {
      lappend pins [get_pins [get_full_name $cell]/SE]
    }
  }
  if {![llength $pins]} {
    error "found no scan flop or clock gate"
  }
  set untimed 0
  foreach pin $pins {
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        if {$untimed <= 5} {
          puts "  no timed path ($side) to [get_full_name $pin]"
        }
        break
      }
    }
  }
  puts "Scan-enable and test-enable pins: [llength $pins], $untimed without a timed path"
  set result [dict create pins [llength $pins] untimed $untimed]
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports scan_enable] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "  worst %-5s from scan_enable %8.1f ps  to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [get_property $path endpoint]]]
    } else {
      set slack "no path"
      puts "  no [expr {$side eq "max" ? "setup" : "hold"}] path from scan_enable"
    }
    dict set result $side $slack
  }
  return $result
}

# Load the whole flat design at one corner and mode
proc load_flat_design {corner mode} {
  switch -- $corner {
    slow {
      set tag SS
    }
    fast {
      set tag FF
    }
    default {
      error "unknown corner $corner"
    }
  }
  if {$mode ni {func shift}} {
    error "unknown mode $mode"
  }
  read_corner_libraries $tag
  set slices [read_flat_netlists]

  # Read the parasitics before the constraints, so that the port budgets
  # count from the extracted clock arrival, and again after them, because
  # set_load leaves the earlier annotation timed wrongly.
  read_flat_parasitics $tag $slices
  read_flat_constraints $mode $tag $corner
  read_flat_parasitics $tag $slices
  check_sram_derate $slices
  return $slices
}

# Name the level that owns a pin: top or a slice instance
proc owner {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Read the rising edge's arrival at a pin, early (min) or late (max)
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $pin] has no clock arrival ($value)"
  }
  return $value
}

# Find the clock at each slice's clk pin
# A hierarchical pin has no arrival of its own, so the slice's root buffers,
# which stand on the pin, give its early and late arrival and its slew.
proc slice_pin_arrivals {slices} {
  set clock_port [sta::get_port_pin_error port [get_ports clk]]
  set port_early [arrival $clock_port min]
  set port_late [arrival $clock_port max]
  set result {}
  foreach slice $slices {
    set early {}
    set late {}
    set slews {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend early [expr {[arrival $pin min] - $port_early}]
        lappend late [expr {[arrival $pin max] - $port_late}]
        lappend slews [get_property $pin slew_max_rise]
      }
    }
    if {![llength $late]} {
      error "no cell takes the clock inside $slice"
    }
    dict set result $slice [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$slews]]
  }
  return $result
}
