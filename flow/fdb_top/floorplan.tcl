# Top floorplan
source $::env(FLOW_DIR)/common.tcl

# Link the netlist
read_physical_libraries
read_libraries
read_verilog $stage_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> number]} {
    dict set slices $number $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected eight slices, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Derive the die
# Two columns of slices stand either side of the spine, four rows with a
# channel between rows and a band for the client registers at the north and
# south edges. Slice rows start on a multiple of 0.192 um, so that the slice
# pins on M4 (0.048) and M6 (0.064) sit on the top's tracks, and the spine
# width keeps the die on the site grid.
set site_width 0.054
set pin_step 0.192
set spine [expr {ceil((2 * $slice_width + $::env(SPINE_WIDTH)) / $site_width - 1e-6) * $site_width - 2 * $slice_width}]
set band [expr {floor($::env(BAND_HEIGHT) / $pin_step + 0.5) * $pin_step}]
set row_pitch [expr {floor(($slice_height + $::env(CHANNEL_MAX)) / $pin_step + 1e-6) * $pin_step}]
set channel [expr {$row_pitch - $slice_height}]
set width [expr {2 * $slice_width + $spine}]
set height [expr {2 * $band + 3 * $row_pitch + $slice_height}]

# Report the derivation
set report [open $stage_dir/floorplan_derivation.txt w]
foreach {label value} [list \
    "slice (um)" "[format %.3f $slice_width] x [format %.3f $slice_height]" \
    "spine width (um)" [format %.3f $spine] \
    "band height (um)" [format %.3f $band] \
    "channel between rows (um)" [format %.3f $channel] \
    "die (um)" "[format %.3f $width] x [format %.3f $height]"] {
  puts $report [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
close $report

# Create the die and rows
# Rows start one row above the south edge, because pdngen cannot drop vias
# onto a rail that lies on the die edge.
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.27 $width $height]
source $::env(MAKE_TRACKS)

# Place the slices
# Slice s sits in row s/2 from the north, even slices MY in the west column
# and odd slices R0 in the east column, so that every spine edge faces the
# spine.
dict for {number inst} $slices {
  set row [expr {$number / 2}]
  set y [expr {$height - $band - $slice_height - $row * $row_pitch}]
  if {$number % 2} {
    set x [expr {$slice_width + $spine}]
    set orientation R0
  } else {
    set x 0
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Keep the channels free of cells
set stack_bottom [expr {$band * $dbu}]
for {set row 1} {$row < 4} {incr row} {
  set channel_top [expr {$height - $band - $row * $row_pitch + $channel}]
  foreach {x1 x2} [list 0 $slice_width [expr {$slice_width + $spine}] $width] {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(($channel_top - $channel) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($channel_top * $dbu)}]
  }
}

# Keep rows in the bands and the spine
# Rows between the bands are cut back to the spine, so that no cell stands
# in a channel or beside a slice.
set spine_left [expr {round($slice_width * $dbu)}]
set spine_right [expr {round(($slice_width + $spine) * $dbu)}]
set stack_top [expr {round(($height - $band) * $dbu)}]
set stack_bottom [expr {round($band * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $stack_bottom || [$box yMin] >= $stack_top} {
    continue
  }
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set first [expr {int(ceil(double($spine_left) / $site_dbu))}]
  set last [expr {int(floor(double($spine_right) / $site_dbu))}]
  odb::dbRow_create $block $name $site [expr {$first * $site_dbu}] $y $orientation HORIZONTAL [expr {$last - $first}] $site_dbu
}

# Add taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

save_stage 2_1_floorplan.odb
