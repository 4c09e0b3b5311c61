# Backend stage helpers

# Read the slow and fast corners, each with its own macro views
# A macro view named for one corner (_slow, _SS_) has its fast twin beside
# it. A view without a corner in its name, such as the SRAM's typical-only
# one, serves both.
proc read_corner_libraries {} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach corner {slow fast} kit {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
    set libraries $::env($kit)
    foreach view $::env(ADDITIONAL_LIBS) {
      if {$corner eq "fast"} {
        set view [string map {_slow. _fast. _SS_ _FF_} $view]
      }
      if {![file exists $view]} {
        error "no $corner view $view"
      }
      lappend libraries $view
    }
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
}

# Report slack at each corner, then the cell figures of a stage
# Hold buffers are the cells that repair_timing -hold names hold*, and the
# SLVT share counts cells, both without taps, fill and macros.
proc report_corner_stage {stage} {
  set line [format "%-20s" [string map {" " _} $stage]]
  foreach corner [sta::scenes] {
    set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
    set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
    set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    puts "Timing after $stage at $corner: setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps"
    append line " ${corner}_wns_ps=$setup ${corner}_tns_ps=$tns ${corner}_hold_ps=$hold"
  }

  # Count cells by kind
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "Cells after %s: %d, %.1f um2, utilisation %.1f%%, SLVT %.1f%%, %d hold buffers %.1f um2 (%.1f%% of cell area)" \
    $stage $cells $cell_area $utilisation $slvt_share $hold_buffers $hold_area $hold_share]
  append line [format " cells=%d cell_area_um2=%.1f utilisation_pct=%.1f slvt_pct=%.1f hold_buffers=%d hold_area_pct=%.1f" \
    $cells $cell_area $utilisation $slvt_share $hold_buffers $hold_share]

  set file [open $::stage_dir/timing_summary.txt a]
  puts $file $line
  close $file
}

# Report the clock arrival at the registers and the macros
# The arrival of a pin is midway between its early and late latency, as the
# port budgets count it. Port registers are those that a data port reaches
# or that drive one. The clock and scan enable ports reach every register
# and are left out.
proc report_clock_stage {stage} {
  set clock [lindex [all_clocks] 0]
  set clock_name [get_name $clock]
  set clock_ports [get_property $clock sources]
  set arrivals [dict get [::clock_arrival::latencies] $clock_name]

  # Find the port registers
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat [get_full_name $clock_ports] scan_enable]} {
      lappend data_inputs $port
    }
  }
  set port_registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[sta::object_type $pin] eq "Port"} {
      continue
    }
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }

  set block [ord::get_db_block]
  set file [open $::stage_dir/clock_summary.txt a]
  foreach corner [sta::scenes] {
    set registers {}
    set ports {}
    set macros {}
    dict for {pin corners} $arrivals {
      if {![dict exists $corners $corner]} {
        continue
      }
      set time [sta::time_sta_ui [dict get $corners $corner]]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
        if {[dict exists $port_registers [$inst getName]]} {
          lappend ports $time
        }
      }
    }
    set first [tcl::mathfunc::min {*}$registers]
    set last [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set port_spread 0.0
    foreach time $ports {
      set port_spread [expr {max($port_spread, abs($time - $mean))}]
    }
    set line [format "%-20s %-5s registers=%d first_ps=%.1f last_ps=%.1f mean_ps=%.1f skew_ps=%.1f port_registers=%d port_spread_ps=%.1f" \
      [string map {" " _} $stage] $corner [llength $registers] $first $last $mean [expr {$last - $first}] \
      [llength $ports] $port_spread]
    if {[llength $macros]} {
      set macro_first [tcl::mathfunc::min {*}$macros]
      set macro_last [tcl::mathfunc::max {*}$macros]
      append line [format " macros=%d macro_early_ps=%.1f..%.1f" [llength $macros] \
        [expr {$first - $macro_last}] [expr {$first - $macro_first}]]
    }
    puts "Clock after $stage: $line"
    puts $file $line
  }
  close $file
}

# Repair hold with the kit's delay cells
# The synthesis list keeps every *xp* cell out, and with it the HB delay
# cells, so the repair would add delay with BUFx2 alone: about 11 ps at the
# fast corner in 0.073 um2, where HB4xp67 gives 28 ps in 0.102 um2. The
# LVT delay cells are let in for the hold repair alone, so synthesis, the
# other repairs and the Vt shares stay as they are.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# Load a placed stage for repair against its clock tree
# With clock_tree_built set, the SDC measures the registers' mean clock
# arrival on the tree, and the port budgets count from it.
proc load_repair_stage {odb} {
  read_corner_libraries
  read_db $::stage_dir/$odb
  set_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
}

# Load a routed stage with its extraction at both corners
proc load_extracted_route {odb spef} {
  read_corner_libraries
  read_db $::stage_dir/$odb
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::stage_dir/$spef
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  report_corner_stage "detailed route"
}
