# Slice budget for chip integration

source [file join [file dirname [info script]] flat_load.tcl]

set budget_part [expr {[info exists ::env(BUDGET_PART)] ? $::env(BUDGET_PART) : "write"}]
set budget_work [expr {[info exists ::env(BUDGET_WORK)] ? $::env(BUDGET_WORK) : "build/budget"}]
set budget_file [expr {[info exists ::env(BUDGET_FILE)] ? $::env(BUDGET_FILE) : "build/views/fdb_budget.txt"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/fdb_slice/views"}]
set corner_tags {slow SS fast FF}

# Two latency figures of one slice agree within this, in ps
set latency_agreement 0.5

# Read the final slice alone at one corner with the slice's functional
# constraints. The timing view leaves the driving cell off clk and keeps
# scan_enable free, as the latency file and the views are written.
proc load_slice {corner view} {
  set tag [dict get $::corner_tags $corner]
  read_corner_libraries $tag
  read_verilog [need_file $::flat_slice_out/layout/final.v]
  link_design fdb_slice
  set spef [need_file $::flat_slice_out/parasitics/$tag.spef]
  read_spef $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $tag SIGNOFF_ROLE $corner SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
  }
  if {$view} {
    set ::timing_view 1
    set ::scan_enable_free 1
  }
  uplevel #0 [list source [need_file constraints/fdb_slice_func.sdc]]
  set_propagated_clock [all_clocks]

  # Read the parasitics again, because set_load leaves them timed wrongly
  read_spef $spef
  puts "Loaded fdb_slice from $::flat_slice_out at $tag ([elapsed])"
}

# Write one part's figures as a Tcl dictionary
proc write_part {name figures} {
  file mkdir $::budget_work
  set file [open $::budget_work/$name.dict w]
  puts $file $figures
  close $file
  puts "Figures written to $::budget_work/$name.dict"
}

proc read_part {name} {
  set file [open [need_file $::budget_work/$name.dict]]
  set figures [read $file]
  close $file
  if {[catch {dict size $figures}]} {
    error "$::budget_work/$name.dict is no dictionary"
  }
  return $figures
}

# Read a latency file
proc read_latency_file {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  set figures {}
  foreach key {pin_slew_ps registers mean_ps min_ps max_ps} {
    if {![regexp -line "^$key (\[0-9.\]+)\$" $text -> value]} {
      error "no $key line in $path"
    }
    dict set figures $key $value
  }
  return $figures
}

source [file join [file dirname [info script]] register_latency.tcl]

proc ns {ps} {
  return [format %.4f [expr {$ps / 1000.0}]]
}

if {[catch {
  switch -- $budget_part {

    latency {
      # Measure the final slice at the edge that the views' figure names
      set views_file $slice_views/fdb_slice_clock_latency.txt
      set written [read_latency_file $views_file]
      puts "Slice latency in $views_file: $written"
      load_slice slow 1
      set_input_transition [dict get $written pin_slew_ps] [get_ports clk]
      set measured [register_latency]
      puts "Slice latency measured here: $measured"
      set difference [expr {abs([dict get $written mean_ps] - [dict get $measured mean_ps])}]
      verdict "latency file against the final slice" [format %.2f $difference] <= $latency_agreement ps
      dict set written source "$views_file, which the final slice gives again within [format %.1f $difference] ps"

      # Report the edge that the top delivers at the slice pins
      set pin_slews {}
      dict for {slice times} [read_part pins_slow] {
        set slew [lindex $times 2]
        if {![string is double -strict $slew]} {
          error "$budget_work/pins_slow.dict gives no slew at $slice"
        }
        lappend pin_slews $slew
      }
      if {![llength $pin_slews]} {
        error "$budget_work/pins_slow.dict names no slice"
      }
      dict set written edge_slew_ps [format %.1f [expr {[tcl::mathop::+ {*}$pin_slews] / [llength $pin_slews]}]]
      write_part latency $written
    }

    ports {
      # Time every port of the slice as its sign-off does
      load_slice $flat_corner 0
      set clock_port [get_ports clk]
      set groups {}
      foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} {
          continue
        }
        set group [regsub {\[\d+\]$} $name {}]
        dict lappend groups $group $port
      }
      set budgets {}
      foreach {group direction slow_max slow_min fast_max fast_min} $slice_port_budget {
        dict set budgets $group [list $direction $slow_max $slow_min $fast_max $fast_min]
      }
      foreach group [dict keys $groups] {
        if {![dict exists $budgets $group]} {
          error "port $group has no budget in constraints/fdb_slice_budget.tcl"
        }
      }
      set period $slice_budget_period
      set rows {}
      dict for {group budget} $budgets {
        if {![dict exists $groups $group]} {
          error "the budget names $group, which is no port of the slice"
        }
        set ports [dict get $groups $group]
        lassign [dict get $budgets $group] direction slow_max slow_min fast_max fast_min
        set budget_max [expr {$flat_corner eq "fast" ? $fast_max : $slow_max}]
        set budget_min [expr {$flat_corner eq "fast" ? $fast_min : $slow_min}]
        set held {}
        set setup {}
        set hold {}
        foreach port $ports {
          set name [get_full_name $port]
          if {[get_property $port direction] ne $direction} {
            error "$name is an [get_property $port direction], and its budget is for an $direction"
          }
          set pin [sta::get_port_pin $port]
          set value [sta::pin_sim_logic_value $pin]
          if {$value ne "X"} {
            set reason [expr {[sta::pin_case_logic_value $pin] ne "X" ? "by case analysis" : "by the netlist"}]
            lappend held "$name at $value $reason"
            continue
          }
          foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
              error "$name has no timed path ($side slack $slack)"
            }
            dict set [expr {$side eq "max" ? "setup" : "hold"}] $name $slack
          }
        }
        set row [dict create direction $direction bits [llength $ports] budget_max $budget_max budget_min $budget_min held $held]
        if {[dict size $setup]} {
          lassign [lsort -real -stride 2 -index 1 $setup] worst_bit worst_setup
          lassign [lsort -real -stride 2 -index 1 $hold] - worst_hold
          dict set row setup $worst_setup
          dict set row hold $worst_hold
          dict set row used [expr {$period - $budget_max - $worst_setup}]
          dict set row worst_bit $worst_bit
        }
        dict set rows $group $row
      }
      puts "Timed [dict size $rows] port groups of fdb_slice at $flat_corner ([elapsed])"
      write_part ports_$flat_corner [dict create period $period rows $rows]
    }

    pins {
      # Measure the clock at each slice pin in the flat design
      set slices [load_flat_design $flat_corner func]
      lassign [check_annotation] unannotated partial
      if {$unannotated || $partial} {
        error "$unannotated drivers without parasitics and $partial partly annotated"
      }
      set arrivals [slice_pin_arrivals $slices]
      dict for {slice times} $arrivals {
        puts [format "  %-9s early %6.1f ps, late %6.1f ps, slew %5.1f ps" $slice {*}$times]
      }
      write_part pins_$flat_corner $arrivals
    }

    write {
      set latency [read_part latency]
      set pins {}
      set ports {}
      foreach corner {slow fast} {
        dict set pins $corner [read_part pins_$corner]
        dict set ports $corner [read_part ports_$corner]
      }
      set slices [dict keys [dict get $pins slow]]
      if {[llength $slices] != $flat_slices || [dict keys [dict get $pins fast]] ne $slices} {
        error "the pin arrivals name [llength $slices] slices at slow and [dict size [dict get $pins fast]] at fast"
      }
      # Read the sign-off configuration's port budget of mode func
      set file [open [need_file signoff/fdb_slice.toml]]
      set configuration [read $file]
      close $file
      set sign_off_input ""
      foreach block [lrange [split [string map {{[[} \x01} $configuration] \x01] 1 end] {
        if {[regexp {^timing\.port\]\]} $block] && [regexp {modes\s*=\s*\[\s*"func"\s*\]} $block]
            && [regexp {input_ns\s*=\s*\[\s*[0-9.]+\s*,\s*([0-9.]+)\s*\]} $block -> sign_off_input]
            && [regexp {output_ns\s*=\s*\[\s*[0-9.]+\s*,\s*([0-9.]+)\s*\]} $block -> sign_off_output]} {
          break
        }
        set sign_off_input ""
      }
      if {$sign_off_input eq ""} {
        error "no port budget of mode func found in signoff/fdb_slice.toml"
      }

      set lines {}
      lappend lines "fdb_slice budget"
      lappend lines ""
      lappend lines "Generated by scripts/budget.sh from the final slice ($flat_slice_out) and the"
      lappend lines "final top ($flat_top_out), their netlists and extracted parasitics. Do not edit."
      lappend lines "The slice is placed eight times (u_slice0 to u_slice7). Mode func, clock clk at 941 ps."
      lappend lines ""

      # Slice clock latency
      lappend lines "Clock latency at the slice clock pin"
      lappend lines ""
      lappend lines "The slice's own latency from its clk pin to its registers (rising edge, late arrival,"
      lappend lines "SRAM clock pins left out) at the slow corner with extracted parasitics, with the edge"
      lappend lines "below at the pin and no driving cell. The mean is the one figure that holds in all"
      lappend lines "eight placements: the top's tree matches its own registers to it, and the flat clock"
      lappend lines "report holds the mean of each placement to it within 5 ps."
      lappend lines ""
      lappend lines [format "  %-28s %8.1f ps" "slice_clock_latency_mean" [dict get $latency mean_ps]]
      lappend lines [format "  %-28s %8.1f ps" "slice_clock_latency_min" [dict get $latency min_ps]]
      lappend lines [format "  %-28s %8.1f ps" "slice_clock_latency_max" [dict get $latency max_ps]]
      lappend lines [format "  %-28s %8.1f ps" "clock_pin_slew" [dict get $latency pin_slew_ps]]
      lappend lines [format "  %-28s %8d" "registers" [dict get $latency registers]]
      lappend lines "  Source: [dict get $latency source]"
      lappend lines ""
      lappend lines [format "This top delivers a mean late slew of %.1f ps at the slice pins (below)." \
        [dict get $latency edge_slew_ps]]
      lappend lines ""

      # Clock arrival at each slice pin
      lappend lines "Clock arrival at the slice clock pins"
      lappend lines ""
      lappend lines "Arrival of the rising edge at each slice's clk pin from the top's clk port, flat, with the"
      lappend lines "extracted parasitics of both levels, in ps. Early and late are the arrivals with the 5%"
      lappend lines "derates of the constraints, and the slew is the late rising slew at the pin."
      lappend lines ""
      lappend lines [format "  %-9s %11s %11s %11s %11s %11s %11s" instance "slow early" "slow late" "slow slew" "fast early" \
        "fast late" "fast slew"]
      foreach slice $slices {
        lappend lines [format "  %-9s %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f" $slice {*}[dict get $pins slow $slice] \
          {*}[dict get $pins fast $slice]]
      }
      foreach corner {slow fast} {
        set late [lmap times [dict values [dict get $pins $corner]] {lindex $times 1}]
        dict set spread $corner [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
      }
      lappend lines [format "  %-9s %11s %11.1f %11s %11s %11.1f" spread "" [dict get $spread slow] "" "" [dict get $spread fast]]
      lappend lines ""

      # Port budgets of each corner
      lappend lines "Port budgets"
      lappend lines ""
      lappend lines "Each port is timed in the slice's sign-off against an input or output delay (budget)"
      lappend lines "counted from the mean clock arrival at the slice registers, with 0 as its minimum. The"
      lappend lines "slice may use the rest of the period inside (allowed). Used is the longest path inside"
      lappend lines "the final slice with the setup uncertainty of 30 ps, that is allowed less the setup"
      lappend lines "margin. The hold margin is the slack against the minimum delay of 0, so the top's"
      lappend lines "own shortest path to or from the port adds to it. A bus is given by its worst bits."
      lappend lines "The budgets are those of constraints/fdb_slice_budget.tcl. The slice's sign-off"
      lappend lines "configuration requires input delays of at least $sign_off_input ns and output delays of"
      lappend lines "at least $sign_off_output ns on every port in mode func. Times in ns."
      foreach corner {slow fast} {
        set period [dict get $ports $corner period]
        lappend lines ""
        lappend lines "[string totitle $corner] corner ([dict get $corner_tags $corner])"
        lappend lines ""
        lappend lines [format "  %-21s %-9s %4s %7s %7s %7s %7s %7s %7s  %s" port direction bits budget minimum allowed used \
          setup hold "worst setup bit, constant bits"]
        dict for {group row} [dict get $ports $corner rows] {
          set budget_max [dict get $row budget_max]
          set start [format "  %-21s %-9s %4d %7s %7s %7s" $group [dict get $row direction] [dict get $row bits] [ns $budget_max] \
            [ns [dict get $row budget_min]] [ns [expr {$period - $budget_max}]]]
          set held [dict get $row held]
          if {![dict exists $row setup]} {
            lappend lines "$start  not timed in func, held [regsub {^\S+ } [lindex $held 0] {}]"
            continue
          }
          set note [expr {[dict get $row bits] > 1 ? [dict get $row worst_bit] : ""}]
          if {[llength $held]} {
            append note ", [join $held {, }]"
          }
          lappend lines [string trimright [format "%s %7s %7s %7s  %s" $start [ns [dict get $row used]] [ns [dict get $row setup]] \
            [ns [dict get $row hold]] $note]]
        }
      }
      file mkdir [file dirname $budget_file]
      set file [open $budget_file w]
      puts $file [join $lines \n]
      close $file
      puts "Budget written to $budget_file"
    }

    default {
      error "unknown part $budget_part"
    }
  }
} message]} {
  puts "  FAIL  $message"
  puts "budget $budget_part: FAIL (the part could not be made)"
  exit 1
}

if {$flat_failures} {
  puts "budget $budget_part: FAIL ($flat_failures of [llength $flat_checks] figures missed)"
  exit 1
}
puts "budget $budget_part: done"
exit 0
