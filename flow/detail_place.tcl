# Detailed placement
source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_resize.odb

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Connect the supply pins of new cells
global_connect

# Hand each fence the cells that lie inside it
# The detailed placer keeps a cell that belongs to no fence out of every
# fence, while the global placer lets such cells into inclusive fences.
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

# Legalise
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every placed cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage_timing "detailed placement"

save_stage 3_3_detail_place.odb
