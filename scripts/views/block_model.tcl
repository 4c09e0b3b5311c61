# Timing model and abstract of the whole block

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set final_dir $::env(VIEW_FINAL)
set output_dir $::env(VIEW_OUTPUT_DIR)
set root [pwd]

# Load one corner, with each slice from its hand-off Liberty
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set process [dict get {slow SS fast FF typical TT} $corner]
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $::env(VIEW_MACRO_LIBS)] {
  read_liberty $library
}
read_db $final_dir/$design.odb
read_spef $final_dir/${design}_$corner.spef

# Read the main mode for the view
# As in the slice's view, scan_enable is left free so that the scan ports
# keep their arcs, and the clocks take the tree's latency.
set mode_spec [exec python3 $root/scripts/views/modes.py $::env(VIEW_CONFIG) $::env(VIEW_MODE)]
set mode_vars [list SIGNOFF_CORNER $process SIGNOFF_ROLE $corner SIGNOFF_MODE $::env(VIEW_MODE) {*}[dict get $mode_spec vars]]
dict for {name value} $mode_vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set ::timing_view 1
set ::scan_enable_free 1

# Skip the driving cell
# The top's constraints set one on every input whatever the mode, and the
# model would count its delay into every input arc, so the command is
# replaced while they are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  incr ::driving_cells_skipped
}
set ::driving_cells_skipped 0
foreach file [dict get $mode_spec sdc] {
  puts "Reading $file for the timing view, $corner corner"
  uplevel #0 [list source $file]
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
puts "Driving cells left out of the view: $::driving_cells_skipped calls"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write the timing model
file mkdir $output_dir
set model $output_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "Timing view written: $model"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
  puts "Abstract written: $output_dir/$design.lef"
}
