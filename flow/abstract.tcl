# Slice abstract for the top
source $::env(FLOW_DIR)/common.tcl

# Load one corner
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib] {
  read_liberty $library
}
read_db $stage_dir/$::env(ABSTRACT_SOURCE)

# Read the constraints for the view
# The view leaves out the driving cell, which the timing model would count
# into every arc, and keeps scan_enable free so that the scan ports keep
# their arcs at the top.
set ::env(SIGNOFF_ROLE) $corner
set timing_view 1
set scan_enable_free 1
read_sdc $::env(SDC_FILE)
set_parasitics
estimate_parasitics -placement

# Write the views
file mkdir $stage_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/views/${design}_$corner.lib
puts "Timing view written: $stage_dir/views/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
  puts "Abstract written: $stage_dir/views/$design.lef"
}
