# Top spare plan

# Find the spine between the slice columns
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set spine_left 0.0
set spine_right $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
      set spine_left [expr {max($spine_left, double([$box xMax]) / $dbu)}]
    } else {
      set spine_right [expr {min($spine_right, double([$box xMin]) / $dbu)}]
    }
  }
}
set spine_x [expr {($spine_left + $spine_right) / 2.0}]

# Sort the fences
# A station fence whose members belong to the configuration unit's ring
# stations is the configuration unit's, the others are plain station rows.
set config_fences {}
set station_fences {}
set client_fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set fence [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set name [$region getName]
  if {[string match client_* $name]} {
    dict set client_fences [string range $name 7 end] $fence
  } elseif {[string match station_* $name]} {
    set config 0
    foreach inst [[$block findGroup $name] getInsts] {
      if {[string match u_cfg_* [$inst getName]]} {
        set config 1
      }
    }
    if {$config} {
      lappend config_fences $fence
    } else {
      lappend station_fences $fence
    }
  }
}

# Spread four clusters over the configuration unit
# The unit's cells run from its ring stations up to its pins on the north
# edge. The clusters stand at four equal steps over that height, alternately
# 6 um either side of the clock trunk.
set config_bottom [tcl::mathfunc::min {*}[lmap fence $config_fences {lindex $fence 1}]]
set config_top $die_height
set spare_sites {}
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$config_bottom + ($index + 0.5) * ($config_top - $config_bottom) / 4}]
  set x [expr {$spine_x + ($index % 2 ? 6.0 : -6.0)}]
  lappend spare_sites [list [format %02d $index] $x $y]
}

# Put two clusters in each row of plain ring stations, either side of the trunk
set number 4
foreach fence [lsort -real -decreasing -index 1 $station_fences] {
  set y [expr {([lindex $fence 1] + [lindex $fence 3]) / 2.0}]
  foreach side {-12.0 12.0} {
    lappend spare_sites [list [format %02d $number] [expr {$spine_x + $side}] $y]
    incr number
  }
}

# Put one cluster in each client fence, at its middle and 3 um in from its inner edge
foreach client [lsort -integer [dict keys $client_fences]] {
  lassign [dict get $client_fences $client] x1 y1 x2 y2
  set y [expr {$y1 > $die_height / 2 ? $y1 + 3.0 : $y2 - 3.0}]
  lappend spare_sites [list [format %02d [expr {12 + $client}]] [expr {($x1 + $x2) / 2.0}] $y]
}
if {[llength $spare_sites] != 20} {
  error "top spare plan has [llength $spare_sites] clusters, not 20"
}

# Keep clusters off the clock trunk and the port pins at the die edges
set spare_keepouts [list \
  [list [expr {$spine_x - 2.5}] 0 [expr {$spine_x + 2.5}] $die_height] \
  [list 0 0 $die_width 3.0] \
  [list 0 [expr {$die_height - 3.0}] $die_width $die_height] \
  [list 0 0 3.0 $die_height] \
  [list [expr {$die_width - 3.0}] 0 $die_width $die_height]]
