# Parasitics of a routed stage
source $::env(FLOW_DIR)/common.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so
# the stage that uses this SPEF reads the database afresh.
read_libraries
read_db $stage_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(EXTRACT_STAGE).spef
puts "Parasitics written: $stage_dir/$::env(EXTRACT_STAGE).spef"
