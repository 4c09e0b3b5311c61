# Shared stage setup

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)

proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Read the flow's SDC and stop on any name that matches nothing. The flow
# leaves scan_enable free, so that repair also sees the shift paths.
proc read_constraints {} {
  global scan_enable_free
  set scan_enable_free 1
  with_output_to_variable messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^.*STA-(0363|0366|0349|0350|0351|0352)\M.*$} $messages]
  if {[llength $unmatched]} {
    error "constraint matches nothing in $::env(SDC_FILE):\n[join $unmatched \n]"
  }
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Keep the synthesis list of cells not to use, but let repair size the scan
# flops, because the swap puts in the weakest one.
proc load_stage {odb} {
  read_libraries
  read_db $::stage_dir/$odb
  read_constraints
  set_parasitics
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
}

proc save_stage {odb} {
  write_db $::stage_dir/$odb
  puts "Stage database written: $::stage_dir/$odb"
}

# Report setup slack and the worst path, and append a line to the stage log
proc report_stage_timing {stage} {
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set wns_ps [format %.1f [expr {[sta::time_sta_ui $wns]}]]
  set tns_ps [format %.1f [expr {[sta::time_sta_ui $tns]}]]
  puts "Timing after $stage: WNS $wns_ps ps, TNS $tns_ps ps"
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set summary ""
  if {$path ne ""} {
    set summary "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  set file [open $::stage_dir/timing_summary.txt a]
  puts $file "$stage wns_ps=$wns_ps tns_ps=$tns_ps worst=$summary"
  close $file
  return [list $wns_ps $tns_ps $summary]
}
