# Slice floorplan with deliberate faults

read_db [expr {[info exists ::env(BAD_SOURCE)] ? $::env(BAD_SOURCE) : "build/fdb_slice/3_3_detail_place.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the first SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "Turned [$inst getName] to R180"
    break
  }
}

# Move clk to the north edge
set die [$block getDieArea]
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
place_pin -pin_name clk -layer M5 -location [list [expr {double([$die xMax]) / $dbu / 2}] [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
puts "Moved clk to the north edge"

# Swap two ring pins
set first [lindex [[lindex [[$block findBTerm {reqring_in_flit[0]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {reqring_out_flit[0]}] getBPins] 0] getBoxes] 0]
set first_y [expr {double([$first yMin] + [$first yMax]) / 2 / $dbu}]
set second_y [expr {double([$second yMin] + [$second yMax]) / 2 / $dbu}]
set first_layer [[$first getTechLayer] getName]
set second_layer [[$second getTechLayer] getName]
place_pin -pin_name {reqring_in_flit[0]} -layer $second_layer -location [list 0 $second_y] -pin_size {0.256 0.032} -force_to_die_boundary
place_pin -pin_name {reqring_out_flit[0]} -layer $first_layer -location [list 0 $first_y] -pin_size {0.256 0.032} -force_to_die_boundary
puts "Swapped reqring_in_flit\[0\] and reqring_out_flit\[0\]"

# Widen the die by one site
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "Widened the die by one site"

# Remove one pin channel
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
puts "Removed one pin channel"

# Write the faulty copy
# scripts/check_floorplan.tcl must reject it, read with the faulty settings
# derived by tests/check_floorplan_fails.sh.
file mkdir build/fdb_slice/bad
write_db build/fdb_slice/bad/3_3_detail_place.odb
