# Port buffers of the pins on the die's side edges
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $stage_dir/4_2_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move each side pin's buffer to the spine at the pin's height
# The scan pins of the inner rows lie on the west and east edges at the
# mouths of the channels, which hold no rows. Legalised from the pin, their
# port buffers went to the nearest free row, in a band 185 um away (run 18),
# and the wire from the band to the pin read 450 ps on global-route
# estimates. Each buffer now stands at the near edge of the spine at the
# height of its pin, 117 um from it across the channel.
set west_right [[[$block findInst u_slice0] getBBox] xMax]
set east_left [[[$block findInst u_slice1] getBBox] xMin]
set margin [expr {round(0.5 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "side pin [$bterm getName] reaches [llength $iterms] cell pins, not one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "side pin [$bterm getName] reaches [$inst getName], which is no buffer"
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {$side eq "west" ? $west_right + $margin : $east_left - $margin - $width}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "no pin on a side edge"
}
puts "Port buffers moved to the spine: $moved"

# Legalise
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$bterm getSigType] ni {POWER GROUND} && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set ibox [$inst getBBox]
    puts [format "  %s: %s at (%.1f, %.1f)" [$bterm getName] [$inst getName] \
      [expr {double([$ibox xMin]) / $dbu}] [expr {double([$ibox yMin]) / $dbu}]]
  }
}

save_stage 4_2_repair.odb
