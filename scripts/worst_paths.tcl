# Worst setup endpoints of one level
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] path_detail.tcl]

# Load one corner alone, as sign-off times it
set corner $::env(WORST_CORNER)
source $::env(PLATFORM_TCL)
if {$corner eq "fast"} {
  set libraries $::env(BC_NLDM_LIB_FILES)
  set view_names {_slow. _fast. _SS_ _FF_}
  set ::env(SIGNOFF_ROLE) fast
} else {
  set libraries $::env(WC_NLDM_LIB_FILES)
  set view_names {_fast. _slow. _FF_ _SS_}
}
foreach view $::env(ADDITIONAL_LIBS) {
  lappend libraries [string map $view_names $view]
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(WORST_ODB)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report the worst endpoints
with_output_to_variable table {
  report_worst_setup 5
}

# Report the worst path that an SRAM launches, the read, compare and select path
set sram_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set read_path ""
if {[llength $sram_cells]} {
  set path [lindex [find_timing_paths -from $sram_cells -path_delay max -group_path_count 1] 0]
  set read_path [format "Worst path from an SRAM: %.1f ps, %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report how far the SRAM clock pins lead the earliest register
# Each pin's arrival is taken midway between its early and late arrival.
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend srams $arrival
  } else {
    lappend registers $arrival
  }
}
set lead ""
if {[llength $srams]} {
  set first [tcl::mathfunc::min {*}$registers]
  set lead [format "SRAM clock pins lead the earliest register by %.1f to %.1f ps (%d pins)" \
    [expr {$first - [tcl::mathfunc::max {*}$srams]}] [expr {$first - [tcl::mathfunc::min {*}$srams]}] [llength $srams]]
}

# Write the report
set report [open $::env(WORST_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Worst setup endpoints of $::env(DESIGN_NAME), mode func, $corner corner, [file tail $::env(WORST_SPEF)]"
  puts -nonewline $channel $table
  foreach line [list $read_path $lead] {
    if {$line ne ""} {
      puts $channel $line
    }
  }
}
close $report
