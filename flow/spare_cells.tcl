# Spare cell clusters
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $stage_dir/2_3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the level's plan
# The plan gives spare_sites, a list of cluster centres {name x y} in um, and
# spare_keepouts, boxes {x1 y1 x2 y2} in um where no cluster may stand.
source $::env(FLOW_DIR)/$design/spare_plan.tcl

# Lay out a cluster in two rows
# The flop stands at the east end of its row and takes the width of the
# largest scan flop, because the swap puts an SDFHx1 in its place without
# moving it and repair may size it up later. The legaliser then moves the
# free cells east of it out of the way.
set lower_cells {tielo xor ao22 oa22 flop}
set upper_cells {inv0 inv1 nand0 nand1 tiehi nor0 nor1 and or buf}
set masters {}
foreach {cell master tie} [spare_cells] {
  dict set masters $cell [$db findMaster $master]
}
proc cell_width {cell} {
  global db masters
  if {$cell eq "flop"} {
    return [[$db findMaster SDFHx4_ASAP7_75t_L] getWidth]
  }
  return [[dict get $masters $cell] getWidth]
}
set lower_width [tcl::mathop::+ {*}[lmap cell $lower_cells {cell_width $cell}]]
set upper_width [tcl::mathop::+ {*}[lmap cell $upper_cells {cell_width $cell}]]
set cluster_width [expr {max($lower_width, $upper_width)}]
puts "Cluster: [format %.3f [expr {double($cluster_width) / $dbu}]] um wide, two rows"

# Collect what a cluster must not overlap
# Fixed and placed cells (taps, macros with their halos), placement
# blockages and the plan's keep-outs.
proc blocked_boxes {} {
  global block dbu spare_keepouts
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach keepout $spare_keepouts {
    lappend boxes [lmap value $keepout {expr {round($value * $dbu)}}]
  }
  return $boxes
}

# Return the free stretches of a row, as {x1 x2} pairs in database units
proc free_stretches {row boxes} {
  set box [$row getBBox]
  set taken {}
  foreach other $boxes {
    lassign $other x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
      lappend taken [list $x1 $x2]
    }
  }
  set free {}
  set start [$box xMin]
  foreach stretch [lsort -integer -index 0 $taken] {
    lassign $stretch x1 x2
    if {$x1 > $start} {
      lappend free [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  return $free
}

# Find the legal spot nearest a centre, on two rows one above the other
# Returns the lower row, the upper row and the left edge on the site grid.
# Only rows and obstacles within 20 um of the centre's height are read.
proc nearest_spot {x y} {
  global block dbu cluster_width
  set window [expr {round(20.0 * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set rows_at {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $target_y) <= $window} {
      dict lappend rows_at $row_y $row
    }
  }
  set boxes {}
  foreach box [blocked_boxes] {
    if {[lindex $box 3] >= $target_y - 2 * $window && [lindex $box 1] <= $target_y + 2 * $window} {
      lappend boxes $box
    }
  }
  set best ""
  dict for {lower_y lowers} $rows_at {
    foreach lower $lowers {
      set upper_y [[$lower getBBox] yMax]
      if {![dict exists $rows_at $upper_y]} {
        continue
      }
      foreach upper [dict get $rows_at $upper_y] {
        set site [[$lower getSite] getWidth]
        set origin [[$lower getBBox] xMin]
        foreach stretch [free_stretches $lower $boxes] {
          foreach other [free_stretches $upper $boxes] {
            set x1 [expr {max([lindex $stretch 0], [lindex $other 0])}]
            set x2 [expr {min([lindex $stretch 1], [lindex $other 1])}]
            set first [expr {$origin + int(ceil(double($x1 - $origin) / $site)) * $site}]
            set last [expr {$origin + int(floor(double($x2 - $cluster_width - $origin) / $site)) * $site}]
            if {$last < $first} {
              continue
            }
            set wanted [expr {round($x * $dbu) - $cluster_width / 2}]
            set left [expr {$origin + round(double(min(max($wanted, $first), $last) - $origin) / $site) * $site}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {abs(($left + $cluster_width / 2.0) / $dbu - $x) + abs(double($upper_y) / $dbu - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $lower $upper $left]
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no room for a spare cluster near $x $y um"
  }
  return [lrange $best 1 end]
}

# Return the fence group whose region holds a point, or NULL
proc fence_at {x y} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# Place and tie each cluster
# Every cell is fixed, so the placers work round the cluster.
set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
set held {}
foreach site $spare_sites {
  lassign $site cluster x y
  lassign [nearest_spot $x $y] lower upper left
  set insts {}
  foreach {cell master tie} [spare_cells] {
    dict set insts $cell [odb::dbInst_create $block [dict get $masters $cell] spare_${cluster}_$cell]
  }
  foreach row [list $lower $upper] cells [list $lower_cells $upper_cells] {
    set position $left
    foreach cell $cells {
      set inst [dict get $insts $cell]
      $inst setOrient [$row getOrient]
      $inst setLocation $position [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set position [expr {$position + [cell_width $cell]}]
    }
  }

  # Tie every input to the cluster's own tie cells
  set ties [dict create \
    hi [odb::dbNet_create $block spare_${cluster}_hi] \
    lo [odb::dbNet_create $block spare_${cluster}_lo]]
  [[dict get $insts tiehi] findITerm H] connect [dict get $ties hi]
  [[dict get $insts tielo] findITerm L] connect [dict get $ties lo]
  foreach {cell master tie} [spare_cells] {
    set inst [dict get $insts $cell]
    if {$tie eq "-"} {
      lappend held $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$cell eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [dict get $ties $tie]
      }
    }
    if {$cell ne "flop"} {
      lappend held $inst
    }
  }
  lappend held {*}[dict values $ties]

  # Put the cluster in the fence that holds it
  set fence [fence_at [expr {$left + $cluster_width / 2}] [[$upper getBBox] yMin]]
  if {$fence ne "NULL"} {
    dict for {cell inst} $insts {
      $fence addInst $inst
    }
  }
  incr spare_count [dict size $insts]
  puts [format "Spare cluster %s at %.2f %.2f um (asked %.1f %.1f)%s" $cluster \
    [expr {($left + $cluster_width / 2.0) / $dbu}] [expr {double([[$upper getBBox] yMin]) / $dbu}] $x $y \
    [expr {$fence ne "NULL" ? " in [$fence getName]" : ""}]]
}
puts "Spare cells: $spare_count in [llength $spare_sites] clusters"

# Connect the new supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep repair off the gates, tie cells and tie nets
# The flop stays free of dont_touch, because the tree builder stops on a
# dont_touch sink. The supply pins are joined first, because global_connect
# passes over a dont_touch cell.
foreach object $held {
  $object setDoNotTouch 1
}

save_stage 2_4_spares.odb
