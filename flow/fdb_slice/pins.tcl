# Slice pins on the spine edge
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fdb_slice/pin_order.tcl

read_libraries
read_db $stage_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Find the pin band
# Signal pins stay clear of the macro rows by 3 um, with clk at the centre
# of the west edge.
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set band_bottom [expr {$macro_height + 3.0}]
set band_top [expr {$height - $macro_height - 3.0}]
set centre [expr {$height / 2.0}]
puts "Pin band [format %.3f $band_bottom] to [format %.3f $band_top] um, clk at [format %.3f $centre] um"

# Check that the order names every signal port once
lassign [slice_pin_order] north south
set ordered [concat $north clk $south]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ordered] ne [lsort $ports]} {
  set missing {}
  foreach port $ports {
    if {$port ni $ordered} {
      lappend missing $port
    }
  }
  error "pin order and ports differ; ports not in the order: [lrange $missing 0 20]"
}

# Snap a position to the nearest track of a layer
proc track_y {layer y} {
  global block dbu tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set index [expr {round(($y * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# Place the pins
suppress_message PPL 70
# Neighbouring pins alternate between M4 and M6. Pins north of clk share the
# upper half of the band, pins south of it the lower half.
set layers [split $::env(PIN_LAYERS)]
set pin_depth {M4 0.192 M6 0.256}
set pitch_north [expr {($band_top - $centre) / [llength $north]}]
set pitch_south [expr {($centre - $band_bottom) / [llength $south]}]
set index 0
foreach pin $ordered {
  set position [lsearch -exact $north $pin]
  if {$position >= 0} {
    set y [expr {$band_top - $position * $pitch_north}]
  } elseif {$pin eq "clk"} {
    set y $centre
  } else {
    set y [expr {$centre - ([lsearch -exact $south $pin] + 1) * $pitch_south}]
  }
  set layer [lindex $layers [expr {$index % 2}]]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set y [track_y $layer $y]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] \
    -pin_size [list [dict get $pin_depth $layer] $width] -force_to_die_boundary
  incr index
}
puts "Placed $index pins on the west edge"

save_stage 2_2_pins.odb
