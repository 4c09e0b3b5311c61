# Top pins
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fdb_top/fence.tcl

read_libraries
read_db $stage_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Find the columns and the spine
proc slice_box {number} {
  set box [[$::block findInst u_slice$number] getBBox]
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
}
lassign [slice_box 0] west_left west_right
lassign [slice_box 1] east_left east_right

proc bus_pins {name width} {
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

proc client_pins {client} {
  return [concat client${client}_req_valid client${client}_req_ready [bus_pins client${client}_req_data 80] \
    client${client}_resp_valid client${client}_resp_ready [bus_pins client${client}_resp_data 24]]
}

proc scan_pins {first last} {
  set pins {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

# Snap a position to the nearest track of a layer
proc track_x {layer x} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(($x * $::dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $::dbu}]
}

# Snap a height to the nearest track of a layer
proc track_y {layer y} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set index [expr {round(($y * $::dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $::dbu}]
}

# Spread pins along an edge, west to east, alternating between the layers
set layers [split $::env(PIN_LAYERS)]
set pin_depth {M5 0.192 M7 0.256}
set placed 0
proc place_row {pins edge left right} {
  global layers pin_depth height tech dbu placed
  set pitch [expr {($right - $left) / [llength $pins]}]
  set y [expr {$edge eq "north" ? $height : 0}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set x [track_x $layer [expr {$left + ($index + 0.5) * $pitch}]]
    set size [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $size [dict get $pin_depth $layer]] -force_to_die_boundary
    incr index
    incr placed
  }
}
suppress_message PPL 70

# Spread pins up a side edge of the die, south to north, on M4
# M4 carries no supply strap, so no strap end lies in a pin's way.
proc place_column {pins edge bottom top} {
  global width tech dbu placed
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set x [expr {$edge eq "east" ? $width : 0}]
  set size [expr {double([[$tech findLayer M4] getWidth]) / $dbu}]
  set index 0
  foreach pin $pins {
    set y [track_y M4 [expr {$bottom + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list 0.192 $size] -force_to_die_boundary
    incr index
    incr placed
  }
}

# Place the client pins above or below their own column
# A column holds two clients; the one whose slice lies farther from the
# edge takes the half next to the spine.
set west_middle [expr {($west_left + $west_right) / 2}]
set east_middle [expr {($east_left + $east_right) / 2}]
place_row [client_pins 0] north $west_left $west_middle
place_row [client_pins 2] north $west_middle $west_right
place_row [client_pins 3] north $east_left $east_middle
place_row [client_pins 1] north $east_middle $east_right
place_row [client_pins 6] south $west_left $west_middle
place_row [client_pins 4] south $west_middle $west_right
place_row [client_pins 5] south $east_left $east_middle
place_row [client_pins 7] south $east_middle $east_right

# Place the configuration, clock, reset and scan pins at the spine
# clk takes the centre of the spine on the north edge, with the incoming
# configuration stream west of it and the outgoing stream east of it. The
# top's own chains start next to the centre, 32 and 33 on the north edge and
# 34 and 35 on the south edge, beside the quadrants that they walk. The
# chains of the outer rows' slices (0, 1, 6 and 7) have their pins at the
# spine on the nearer edge.
set spine_middle [expr {($west_right + $east_left) / 2}]
set config_in [concat cfg_in_valid cfg_in_ready cfg_in_first cfg_in_last [bus_pins cfg_in_data 64]]
set config_out [concat cfg_out_valid cfg_out_ready cfg_out_first cfg_out_last [bus_pins cfg_out_data 64]]
place_row [concat $config_in [scan_pins 32 32]] north $west_right $spine_middle
place_row clk north [expr {$spine_middle - 0.1}] [expr {$spine_middle + 0.1}]
place_row [concat [scan_pins 33 33] $config_out rst_n scan_enable [scan_pins 0 7]] north $spine_middle $east_left
place_row [scan_pins 34 34] south $west_right $spine_middle
place_row [concat [scan_pins 35 35] [scan_pins 24 31]] south $spine_middle $east_left

# Place the inner rows' scan pins at the mouth of the channel below each slice
# A slice's scan pins sit near the south end of its spine edge. From slices 2
# and 3 that is 340 um from the north edge, and in the first routed top
# (run 15) their scan outputs missed setup by up to 32.6 ps and their scan
# inputs missed flat setup by up to 72.9 ps; from slice 4 the south edge is
# 250 um away, and its scan input missed flat setup by 15.6 ps. The channel
# below each of these slices is about 50 um from its scan pins and leads to
# the die's side edge 117 um from the spine, so the chains of slices 2 and 4
# leave by the west edge and those of slices 3 and 5 by the east edge, each
# within its channel with 1 um kept clear at each end.
foreach {slice below edge} {2 4 west 3 5 east 4 6 west 5 7 east} {
  set channel_bottom [expr {double([[[$block findInst u_slice$below] getBBox] yMax]) / $dbu + 1.0}]
  set channel_top [expr {double([[[$block findInst u_slice$slice] getBBox] yMin]) / $dbu - 1.0}]
  place_column [scan_pins [expr {4 * $slice}] [expr {4 * $slice + 3}]] $edge $channel_bottom $channel_top
}

# Fence the client boundary registers
# Each client's skid buffers stay in the outer part of the band beside its
# own pins. The inner 8 um stay free for the buffers of the nets that pass
# the band, so that the detailed placer can find them a row outside every
# fence.
set free_strip [expr {round(8.0 * $dbu)}]
set stack_top [$die yMin]
set stack_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    set stack_bottom [expr {min($stack_bottom, [[$inst getBBox] yMin])}]
  }
}
for {set client 0} {$client < 8} {incr client} {
  set left ""
  set right ""
  foreach bterm [$block getBTerms] {
    if {[string match "client${client}_*" [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
      set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
      set north [expr {[$box yMax] == [$die yMax]}]
    }
  }
  if {$north} {
    set y1 [expr {$stack_top + $free_strip}]
    set y2 [$die yMax]
  } else {
    set y1 [$die yMin]
    set y2 [expr {$stack_bottom - $free_strip}]
  }
  set pattern [format {^gen_client\\?\[%d\\?\]\.} $client]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  set members [create_fence "client_$client" $left $y1 $right $y2 $cells]
  puts "Fenced $members cells of client $client in the [expr {$north ? "north" : "south"}] band"
}

# Check that every signal port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}
puts "Placed $placed pins"

save_stage 2_2_pins.odb
