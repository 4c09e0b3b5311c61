# Fence membership

# Hand each fence the cells that lie inside it
# The detailed placer keeps a cell that belongs to no fence out of every
# fence, while the global placer lets such cells into inclusive fences.
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
    puts "Fence [$region getName] takes $adopted more cells"
  }
}
