# Slice and top with deliberate physical faults

set out $::env(FAULTY_OUT)
file mkdir $out

proc read_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Turn every third logic cell of the slice into its SLVT twin
set db [read_copy $::env(FAULTY_SLICE_SOURCE)]
set block [[$db getChip] getBlock]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch] || [incr index] % 3} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapped $swapped slice cells to SLVT"
odb::write_db $db $out/fdb_slice.odb

# Add 600 um2 of unconnected buffers to the placed slice, about 3% of the core
set db [read_copy $::env(FAULTY_PLACED_SOURCE)]
set block [[$db getChip] getBlock]
set buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(600.0 / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $buffer extra_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "Added $count buffers of [format %.3f $buffer_area] um2 to the placed slice"
odb::write_db $db $out/fdb_slice_placed.odb

# Move u_slice2 down by 8 um, which widens the channel above it
set db [read_copy $::env(FAULTY_TOP_SOURCE)]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set slice [$block findInst u_slice2]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y - 8 * $dbu}]
puts "Moved u_slice2 down by 8 um"

# Put one top buffer into that channel
set above [[$block findInst u_slice0] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {20 * $dbu}] [expr {[$above yMin] - 3 * $dbu}]
    puts "Moved [$inst getName] into the channel"
    break
  }
}
odb::write_db $db $out/fdb_top.odb
