# Slice power grid
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $stage_dir/2_2_pins.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M6 straps are the slice's supply pins. VDD and VSS straps stand half a
# pitch apart, so that the top's M8 straps can land on each net alone.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAM supply pins
# The SRAMs' VDD and VSS are M4 bars across the macro, reached from the M5
# straps that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Keep the supply pins on M6 alone
keep_supply_pins M6

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn.odb
