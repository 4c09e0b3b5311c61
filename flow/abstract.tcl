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
set block [ord::get_db_block]

# Read the parasitics
# A routed source has its extracted SPEF of this corner beside it. A placed
# one is estimated, which serves only a top that starts early.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $stage_dir/$::env(ABSTRACT_SOURCE)]_$corner.spef
  if {![file exists $spef]} {
    error "routed source without its parasitics $spef"
  }
  read_spef $spef
  puts "Parasitics read from $spef"
} else {
  set_parasitics
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}

# Read the constraints for the view
# The view leaves out the driving cell, which the timing model would count
# into every arc, and keeps scan_enable free so that the scan ports keep
# their arcs at the top. Once the tree is built, the clock net at the pin
# reaches only the root buffers, and the view takes the tree's latency.
set clock_net [[$block findBTerm clk] getNet]
set tree_built [expr {[llength [$clock_net getITerms]] < 10}]
set ::clock_tree_built $tree_built
set ::env(SIGNOFF_ROLE) $corner
set timing_view 1
set scan_enable_free 1
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the views
file mkdir $stage_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/views/${design}_$corner.lib
puts "Timing view written: $stage_dir/views/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
  puts "Abstract written: $stage_dir/views/$design.lef"
}
