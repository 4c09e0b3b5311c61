# Slice and top with broken and misplaced spare clusters

set out $::env(FAULTY_OUT)
file mkdir $out

proc read_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc find_spare {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "[$block getName] has no $name, so it has no spare clusters to break"
  }
  return $inst
}

# Remove a NOR from slice cluster 05
# The flow sets every spare gate dont_touch, which odb holds against removal,
# swapping and moving, so each faulted cell and its tie nets are released first.
set db [read_copy $::env(FAULTY_SLICE_SOURCE)]
set block [[$db getChip] getBlock]
set nor [find_spare $block spare_05_nor1]
$nor setDoNotTouch 0
foreach iterm [$nor getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $nor
puts "Removed spare_05_nor1 from the slice"

# Give slice cluster 11 a larger XOR
set xor [find_spare $block spare_11_xor]
$xor setDoNotTouch 0
if {![$xor swapMaster [$db findMaster XOR2x2_ASAP7_75t_L]]} {
  error "could not swap spare_11_xor"
}
puts "Swapped spare_11_xor to XOR2x2_ASAP7_75t_L"
odb::write_db $db $out/fdb_slice.odb

# Move top cluster 16 from the client 4 fence 300 um north into the spine
set db [read_copy $::env(FAULTY_TOP_SOURCE)]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {[string match spare_16_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 300 * $dbu}]
    incr moved
  }
}
if {$moved == 0} {
  error "the top has no spare cluster 16"
}
puts "Moved $moved cells of top cluster 16 up by 300 um"
odb::write_db $db $out/fdb_top.odb
