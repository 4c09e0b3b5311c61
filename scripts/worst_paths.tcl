# Worst setup endpoints of one level
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] path_detail.tcl]

# Load the slow corner alone, as sign-off times it
source $::env(PLATFORM_TCL)
set libraries $::env(WC_NLDM_LIB_FILES)
foreach view $::env(ADDITIONAL_LIBS) {
  lappend libraries [string map {_fast. _slow. _FF_ _SS_} $view]
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(WORST_ODB)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the five worst endpoints and the worst path in full
set report [open $::env(WORST_REPORT) w]
puts $report "Worst setup endpoints of $::env(DESIGN_NAME), mode func, slow corner, [file tail $::env(WORST_SPEF)]"
with_output_to_variable lines {
  report_worst_setup 5
}
puts -nonewline $report $lines
puts -nonewline $lines
close $report
