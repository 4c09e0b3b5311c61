# Fill, hand-off files and GDS
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Read the routed stage, the last detailed route unless ROUTED_STAGE names another
set routed_stage 5_2_route.odb
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_corner_libraries
read_db $stage_dir/$routed_stage
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Fill the rows and connect every supply pin
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database, DEF and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/$design.v
puts "Final database, DEF and netlist written to $final_dir"

# Stream out the GDS
# The technology file names its LEFs relative to the DEF's folder, so it is
# written for that folder. The platform ships no SRAM layout, so the SRAM
# cells stay empty (GDS_ALLOW_EMPTY).
set layer_tech $::env(OBJECTS_DIR)/klayout_final.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $layer_tech \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $final_dir >@ stdout 2>@ stderr
set layouts $::env(GDS_FILES)
foreach view $::env(ADDITIONAL_LEFS) {
  set layout [glob -nocomplain $::env(PLATFORM_DIR)/gds/[file rootname [file tail $view]]*.gds]
  if {$layout ne "" && $layout ni $layouts} {
    lappend layouts {*}$layout
  }
}
puts "Layouts merged into the GDS: $layouts"
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$design -rd in_def=$final_dir/$design.def \
  -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$final_dir/$design.gds \
  -rd tech_file=$layer_tech -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
puts "GDS written: $final_dir/$design.gds"

# Extract and write the parasitics of each corner
# The kit has one set of extraction rules, so every corner gets the same
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(FINAL_CORNERS) {
  write_spef $final_dir/${design}_$corner.spef
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}

# Read the constraints of mode func against the tree
# scan_enable is held at 0 here, as sign-off holds it, and the SDC is
# written as read, with its reference pins resolved.
set ::clock_tree_built 1
set scan_enable_free 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $final_dir/$design.sdc

# Report
report_corner_stage "final"
report_clock_stage "final"
foreach corner [sta::scenes] {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
