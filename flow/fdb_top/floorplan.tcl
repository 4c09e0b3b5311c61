# Top floorplan
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fdb_top/fence.tcl

# Link the netlist
read_physical_libraries
read_libraries
read_verilog $stage_dir/synth/$design.v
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

# Fence the ring stations
# Each station sits midway between the slice pins that it joins, which is a
# row boundary for a hop down or up a column and the middle of the row for
# the two crossings. Nets that reach more than one slice pin (clock, reset,
# scan enable) do not count. The two ring stations of the configuration
# unit share one fence.
set spine_left [expr {round($slice_width * $dbu)}]
set spine_right [expr {round(($slice_width + $spine) * $dbu)}]
set stations {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*?u_station|u_cfg_reqring|u_cfg_respring)\.} [$inst getName] -> station]} {
    dict lappend stations $station $inst
  }
}
# Return the one slice pin that a net reaches, through buffers and
# inverters either way, or nothing for a net that reaches none or several
proc slice_pin {net depth {from ""}} {
  if {$net eq "NULL" || $depth == 0} {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $iterm
    } elseif {$inst ne $from && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} {
          set pin [slice_pin [$other getNet] [expr {$depth - 1}] $inst]
          if {$pin ne ""} {
            lappend found $pin
          }
        }
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

set fences {}
dict for {station cells} $stations {
  set pin_y {}
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
      set pin [slice_pin [$iterm getNet] 3]
      if {$pin ne ""} {
        set box [$pin getBBox]
        dict lappend pin_y [[$pin getInst] getName] [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  set centres {}
  dict for {slice ys} $pin_y {
    lappend centres [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set centre [expr {round([tcl::mathop::+ {*}$centres] / [llength $centres])}]
  set key [expr {round($centre / $dbu)}]
  if {![dict exists $fences $key]} {
    dict set fences $key [dict create centre $centre members {} area 0.0 names {}]
  }
  dict with fences $key {
    lappend members {*}$cells
    set area [expr {$area + $cell_area}]
    lappend names $station
  }
}
dict for {key fence} $fences {
  set half [expr {round(max(5.0, 2.0 * [dict get $fence area] / ($spine)) * $dbu)}]
  set centre [dict get $fence centre]
  set count [create_fence "station_$key" $spine_left [expr {$centre - $half}] $spine_right [expr {$centre + $half}] \
    [dict get $fence members]]
  puts "Fenced $count cells of [join [dict get $fence names] {, }] at [format %.1f [expr {double($centre) / $dbu}]] um"
}

# Keep the reset pipeline's last two stages at the middle of the spine
# The second stage drives the reset pins of all eight slices, and the third
# every register of the top, from the north band to the south band. In the
# first routed top (run 15) the third stage sat in the north half and the
# reset reached the client registers of the south band 20 ps late. They
# join the station fence nearest the middle of the die's height, so that no
# load lies farther than about half the die. The first stage stays free
# between the reset port and them.
set middle [expr {round($height / 2.0 * $dbu)}]
set nearest ""
dict for {key fence} $fences {
  set distance [expr {abs([dict get $fence centre] - $middle)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest "station_$key"
    set nearest_distance $distance
  }
}
set reset_group [$block findGroup $nearest]
set reset_stages 0
foreach name {u_reset.slice_rst_n$_DFF_P_ u_reset.top_rst_n$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no reset register $name"
  }
  $reset_group addInst $inst
  incr reset_stages
}
puts "Fenced $reset_stages reset registers in $nearest, [format %.1f [expr {double($nearest_distance) / $dbu}]] um from the middle"

# Keep rows in the bands and the spine
# Rows between the bands are cut back to the spine, so that no cell stands
# in a channel or beside a slice. The channels get no placement blockage,
# because the global placer then miscounts the area of every fence.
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

# Give each load of a tie cell a tie cell of its own
# One tie cell that fed 14 register inputs across the spine gave them a
# 0.58 ns edge at every corner (run 15). A tie cell for each load is placed
# beside it by the global placer. The command puts the tie cells of slice
# pins at the pins, off the rows, so they are left unplaced for the placer.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Add taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

save_stage 2_1_floorplan.odb
