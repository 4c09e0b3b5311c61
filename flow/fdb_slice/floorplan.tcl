# Slice floorplan
source $::env(FLOW_DIR)/common.tcl

# Link the netlist
read_physical_libraries
read_libraries
read_verilog $stage_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
# Each DFFHQN flop becomes an SDFH scan flop after the floorplan, so the
# derivation counts the scan flop's area in its place.
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# Derive the outline
# The core holds the cells and macros at the target utilisation, 3:2 with the
# long side north-south. A macro row needs five macros and their pin channels
# across the width. The height is a multiple of 2.16 um, so that rows (0.27)
# and M4 tracks (0.048) both line up with the macros flush at the edges.
set utilisation [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set channel_min $::env(PIN_CHANNEL_WIDTH)
set macros_per_row [expr {([llength $macros] + 1) / 2}]
set site_width 0.054
set height_step 2.16
set core_area_needed [expr {($cell_area + $scan_growth + $macro_area) / $utilisation}]
set width_by_area [expr {sqrt($core_area_needed / $aspect)}]
set width_by_macros [expr {$macros_per_row * ($macro_width + $channel_min)}]
set width [expr {max($width_by_area, $width_by_macros)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {ceil($width * $aspect / $height_step - 1e-6) * $height_step}]
set derived_width $width
set derived_height $height

# Keep the frozen outline
# The outline was frozen with the RTL, and a later netlist is drawn in it as
# long as it stays within one point of the target utilisation.
lassign $::env(SLICE_OUTLINE) width height
set core_area [expr {$width * $height}]
set planned_utilisation [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]
if {abs($planned_utilisation - $::env(CORE_UTILIZATION)) > 1.0} {
  error [format "the netlist fills the frozen outline to %.2f%%, more than one point from %s%%" \
    $planned_utilisation $::env(CORE_UTILIZATION)]
}

# Report the derivation
set report [open $stage_dir/floorplan_derivation.txt w]
foreach {label value} [list \
    "synthesized cell area (um2)" [format %.1f $cell_area] \
    "scan flop growth (um2)" [format %.1f $scan_growth] \
    "macro area (um2)" [format %.1f $macro_area] \
    "target utilisation (%)" $::env(CORE_UTILIZATION) \
    "core area needed (um2)" [format %.1f $core_area_needed] \
    "width from area at 3:2 (um)" [format %.3f $width_by_area] \
    "width from macro row (um)" [format %.3f $width_by_macros] \
    "derived width (um)" [format %.3f $derived_width] \
    "derived height (um)" [format %.3f $derived_height] \
    "frozen core width (um)" [format %.3f $width] \
    "frozen core height (um)" [format %.3f $height] \
    "core area (um2)" [format %.1f $core_area] \
    "planned utilisation (%)" [format %.2f $planned_utilisation]] {
  puts $report [format "%-32s %s" $label $value]
  puts [format "%-32s %s" $label $value]
}
close $report

# Create the die and rows
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(MAKE_TRACKS)

# Order the macros of each bank
# Bank 0 stands along the north edge and bank 1 along the south edge. The
# result macro goes nearest the spine edge, then the key macros by way.
set banks {}
foreach inst $macros {
  if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} {
    error "macro [$inst getName] belongs to no bank"
  }
  dict lappend banks $bank [$inst getName]
}
proc macro_order {a b} {
  set a_key [regexp {key} $a]
  set b_key [regexp {key} $b]
  if {$a_key != $b_key} {
    return [expr {$a_key - $b_key}]
  }
  return [string compare $a $b]
}

# Place the macro rows
# Each macro has its pins on its west edge with a channel on that side.
# North macros are R0 and south macros MX, so that the read data pins of
# both rows face the middle band. The MX row is raised by a fraction of a
# track so that its pins sit on M4 tracks.
set channel [expr {($width - $macros_per_row * $macro_width) / $macros_per_row}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [expr {double([lindex [$m4_grid getGridY] 0]) / $dbu}]
set m4_pitch 0.048
set first_pin_y 0.060
set south_y [expr {fmod($m4_origin - ($macro_height - $first_pin_y), $m4_pitch)}]
while {$south_y < 0} {
  set south_y [expr {$south_y + $m4_pitch}]
}
foreach bank [lsort -integer [dict keys $banks]] {
  set names [lsort -command macro_order [dict get $banks $bank]]
  if {$bank == 0} {
    set y [expr {$height - $macro_height}]
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  set x $channel
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "Placed $name at $x $y $orientation"

    # Keep the pin channel free of cells
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($x - $channel) * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]]
    set x [expr {$x + $macro_width + $channel}]
  }
}

# Cut the rows and add taps
# The row halo spans each pin channel, so the macro rows keep no standard
# cell rows, and leaves a short gap below and above the macros.
set row_halo 2.16
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $channel \
  -halo_width_y $row_halo

# Record the plan for the floorplan check
odb::dbDoubleProperty_create $block planned_utilisation $planned_utilisation
odb::dbDoubleProperty_create $block pin_channel $channel

save_stage 2_1_floorplan.odb
