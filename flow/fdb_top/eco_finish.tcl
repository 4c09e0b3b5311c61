# Parasitics and constraints of the ECO's top
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Read the routed ECO
read_corner_libraries
read_db $::env(ECO_FINAL)/$design.odb
set final_dir $::env(ECO_FINAL)

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so every corner gets the same
# extraction, as in the top's finish stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(FINAL_CORNERS) {
  write_spef $final_dir/${design}_$corner.spef
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}

# Read the constraints of mode func against the tree
set ::clock_tree_built 1
set scan_enable_free 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $final_dir/$design.sdc

# Report the changed paths
# Each rewired register's data input is timed through both inputs of its
# spare gate, at SS for setup and at FF for hold.
set report [open $::env(ECO_DIR)/reports/eco_paths.txt w]
foreach name {cfg_out_first cfg_out_last} {
  set net [[ord::get_db_block] findNet eco_${name}_next]
  if {$net eq "NULL"} {
    error "the ECO's net eco_${name}_next is missing"
  }
  set gate ""
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [[$iterm getInst] getName]
    } else {
      set register [[$iterm getInst] getName]
    }
  }
  foreach input {A B} {
    set line [format "%-14s %-14s %s/%s" $name $register $gate $input]
    foreach {corner min_max} {slow max fast min} {
      set paths [find_timing_paths -through [sta::find_pin $gate/$input] -to [sta::find_pin $register/D] \
        -path_delay $min_max -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        error "no path through $gate/$input to $register/D at $corner"
      }
      set path [lindex $paths 0]
      append line [format "  %s %s %.1f ps from %s" $corner [dict get {max setup min hold} $min_max] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    puts $line
    puts $report $line
  }
}
close $report
report_corner_stage "ECO final"
report_clock_stage "ECO final"
