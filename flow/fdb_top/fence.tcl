# Top fences

# Fence cells into a box
# The placers read a fence as a group of instances inside a region.
# Inclusive fences keep their members inside and let other cells in too.
proc create_fence {name x1 y1 x2 y2 members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [llength $members]
}
