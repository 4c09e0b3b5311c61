# Spare cell figures of the slice and the top

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_root [setting BUILD_ROOT build]
set slice_odb [setting SPARE_SLICE_ODB $build_root/fdb_slice/final/fdb_slice.odb]
set placed_odb [setting SPARE_PLACED_ODB $build_root/fdb_slice/3_3_detail_place.odb]
set top_odb [setting SPARE_TOP_ODB $build_root/fdb_top/final/fdb_top.odb]
set signoff_root [setting SPARE_SIGNOFF $build_root/signoff]
set report_path [setting SPARE_REPORT $build_root/reports/spare_figures.txt]
set skip_power [expr {[setting SPARE_SKIP_POWER 0] ni {0 no ""}}]

# Cluster contents
# The flop is checked apart, because the scan swap turns it from DFFHQNx1
# into SDFHx1 after the clusters are placed.
set gate_masters {
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  nand0 NAND2xp5_ASAP7_75t_L
  nand1 NAND2xp5_ASAP7_75t_L
  nor0  NOR2xp33_ASAP7_75t_L
  nor1  NOR2xp33_ASAP7_75t_L
  and   AND2x2_ASAP7_75t_L
  or    OR2x2_ASAP7_75t_L
  xor   XOR2xp5_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  oa22  OA22x2_ASAP7_75t_L
  buf   BUFx4f_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set cluster_size [expr {[dict size $gate_masters] + 1}]

# Distance from a register to its nearest cluster
# The distances of about 15 um in the slice and about 30 um at the top are
# judged on the straight line with 10% added for the "about" (16.5 and
# 33 um). Registers beyond the plain figure are counted, and the Manhattan
# distance is given for the wire that an ECO would add.
set distance_tolerance 0.10
set levels {
  slice  {clusters 24 distance 15.0}
  placed {clusters 24 distance 15.0}
  top    {clusters 20 distance 30.0}
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
set checks 0
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc verdict {name value relation limit unit {where ""}} {
  global checks failures
  set ok [expr "$value $relation $limit"]
  set words [dict get {<= "at most" >= "at least" == exactly} $relation]
  set line [format "  %-4s  %-44s %9s %-3s (%s %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $value $unit $words $limit]
  if {$where ne ""} {
    append line "  $where"
  }
  say $line
  incr checks
  if {!$ok} {
    incr failures
  }
}

proc info_line {name value {unit ""} {where ""}} {
  say [string trimright [format "  info  %-44s %9s %-3s %s" $name $value $unit $where]]
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty input: $path"
  }
  return $path
}

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need_file $path]
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# Sort a level's instances and measure its spare clusters
# A master without signal pins (tap, fill, decap) is left out of the cells,
# as in the utilisation figure.
proc measure_level {block} {
  global gate_masters scan_flop plain_flop
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 macro_area 0.0 spare_cells 0 spare_area 0.0 \
    scan_flops 0 spare_scan_flops 0 slices 0 clusters {} problems {} registers {} spare_names {}]
  set signal_masters {}
  set register_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      if {$master_name eq "fdb_slice"} {
        dict incr figures slices
      }
      continue
    }
    if {![dict exists $signal_masters $master_name]} {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      dict set signal_masters $master_name $signals
    }
    if {[dict get $signal_masters $master_name] == 0} {
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    set name [$inst getName]
    set spare [string match spare_* $name]
    set scan [string match SDFH* $master_name]
    if {$scan} {
      dict incr figures scan_flops
    }
    if {!$spare} {
      if {[$master isSequential]} {
        dict lappend figures registers $inst
        dict incr register_masters $master_name
      }
      continue
    }
    dict incr figures spare_cells
    dict set figures spare_area [expr {[dict get $figures spare_area] + $area}]
    dict lappend figures spare_names $name
    if {$scan} {
      dict incr figures spare_scan_flops
    }
    if {![regexp {^spare_(\d\d)_(\w+)$} $name -> cluster cell]} {
      dict lappend figures problems "$name is not named spare_<cluster>_<cell>"
      continue
    }
    dict set figures clusters $cluster $cell $inst
  }
  dict set figures register_masters $register_masters

  # Check that every cluster is whole
  set centres {}
  dict for {cluster members} [dict get $figures clusters] {
    foreach cell [dict keys $members] {
      if {$cell ne "flop" && ![dict exists $gate_masters $cell]} {
        dict lappend figures problems "spare_${cluster}_$cell is no cell of a cluster"
      }
    }
    foreach {cell master} $gate_masters {
      if {![dict exists $members $cell]} {
        dict lappend figures problems "spare_${cluster}_$cell is missing"
        continue
      }
      set actual [[[dict get $members $cell] getMaster] getName]
      if {$actual ne $master} {
        dict lappend figures problems "spare_${cluster}_$cell is $actual, not $master"
      }
    }

    # Take any scan flop, and the plain flop before the scan swap
    # The spare flop is kept free of dont_touch for the tree builder, so
    # repair may size it or swap its Vt like any other flop.
    if {![dict exists $members flop]} {
      dict lappend figures problems "spare_${cluster}_flop is missing"
    } else {
      set actual [[[dict get $members flop] getMaster] getName]
      if {$actual eq $plain_flop} {
        dict lappend figures unswapped spare_${cluster}_flop
      } elseif {![regexp {^SDFHx\d+_ASAP7_75t_S?L$} $actual]} {
        dict lappend figures problems "spare_${cluster}_flop is $actual, not a scan flop"
      } elseif {$actual ne $scan_flop} {
        dict lappend figures resized "spare_${cluster}_flop is $actual"
      }
    }

    # Take the centre of the cluster's cells
    set box ""
    foreach inst [dict values $members] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        dict lappend figures problems "[$inst getName] is not placed"
        continue
      }
      set cell_box [$inst getBBox]
      set edges [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
    if {$box ne ""} {
      lassign $box x1 y1 x2 y2
      dict set centres $cluster [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] \
        [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    }
  }
  dict set figures centres $centres
  return $figures
}

# Find each register's nearest cluster, straight and Manhattan
proc register_distances {block figures bound} {
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict get $figures centres]
  set result [dict create unplaced 0 straight -1 straight_at "" manhattan -1 manhattan_at "" beyond 0]
  if {![dict size $centres]} {
    return $result
  }
  foreach inst [dict get $figures registers] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      dict incr result unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set straight ""
    set manhattan ""
    dict for {cluster centre} $centres {
      lassign $centre cluster_x cluster_y
      set dx [expr {abs($x - $cluster_x)}]
      set dy [expr {abs($y - $cluster_y)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$straight eq "" || $distance < $straight} {
        set straight $distance
        set straight_cluster $cluster
      }
      if {$manhattan eq "" || $dx + $dy < $manhattan} {
        set manhattan [expr {$dx + $dy}]
        set manhattan_cluster $cluster
      }
    }
    if {$straight > $bound} {
      dict incr result beyond
    }
    if {$straight > [dict get $result straight]} {
      dict set result straight $straight
      dict set result straight_at [format "%s at %.2f %.2f um, cluster %s" [string map {\\ {}} [$inst getName]] $x $y $straight_cluster]
    }
    if {$manhattan > [dict get $result manhattan]} {
      dict set result manhattan $manhattan
      dict set result manhattan_at [format "%s at %.2f %.2f um, cluster %s" [string map {\\ {}} [$inst getName]] $x $y $manhattan_cluster]
    }
  }
  return $result
}

# Sum the spare cells' power from a level's sign-off instance table
# Every spare of the database must have a row, so that a table from another
# build is not taken for this one.
proc spare_power {table spare_names} {
  set file [open [need_file $table]]
  set header [split [string trimright [gets $file] \r] \t]
  set instance_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  set cell_column [lsearch -exact $header cell]
  if {$instance_column < 0 || $total_column < 0} {
    close $file
    error "$table has no instance and total_w columns: $header"
  }
  set total 0.0
  set spare 0.0
  set spare_flops 0.0
  set slices 0.0
  set rows 0
  set found {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split [string trimright $line \r] \t]
    set name [lindex $fields $instance_column]
    set power [lindex $fields $total_column]
    if {![string is double -strict $power]} {
      close $file
      error "$table: cannot read the line $line"
    }
    set total [expr {$total + $power}]
    incr rows
    if {$cell_column >= 0 && [lindex $fields $cell_column] eq "fdb_slice"} {
      set slices [expr {$slices + $power}]
    }
    if {[string match spare_* $name]} {
      set spare [expr {$spare + $power}]
      if {[string match *_flop $name]} {
        set spare_flops [expr {$spare_flops + $power}]
      }
      dict set found $name 1
    }
  }
  close $file
  if {$rows == 0} {
    error "$table holds no instances"
  }
  set absent {}
  foreach name $spare_names {
    if {![dict exists $found $name]} {
      lappend absent $name
    }
  }
  if {[llength $absent]} {
    error "$table has no row for [llength $absent] of the [llength $spare_names] spare cells (first [lindex $absent 0]), so it is not from this build"
  }
  return [dict create total $total spare $spare spare_flops $spare_flops slices $slices rows $rows]
}

# Read the level's signed-off total power, if its report is there
proc signoff_total {report_path} {
  if {![file readable $report_path]} {
    return ""
  }
  set file [open $report_path]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report checks power figures power_mw value]} {
    return ""
  }
  return [dict get $report checks power figures power_mw value]
}

say "Spare cell figures"
say "Slice $slice_odb, placed slice $placed_odb, top $top_odb"
if {[catch {

  # Measure each level
  set measured {}
  foreach {level path design} [list slice $slice_odb fdb_slice placed $placed_odb fdb_slice top $top_odb fdb_top] {
    set plan [dict get $levels $level]
    set bound [dict get $plan distance]
    set block [read_block $path]
    set figures [measure_level $block]
    set distances [register_distances $block $figures $bound]
    dict set measured $level $figures
    set title [dict get {slice "Slice" placed "Slice, placed" top "Top"} $level]
    say ""
    say "$title ($path)"

    # List the clusters
    set clusters [dict get $figures clusters]
    set centres [dict get $figures centres]
    say [format "  %-7s %5s %9s %9s %12s" cluster cells "x um" "y um" "extent um"]
    foreach cluster [lsort [dict keys $clusters]] {
      if {[dict exists $centres $cluster]} {
        lassign [dict get $centres $cluster] x y width height
        say [format "  %-7s %5d %9.2f %9.2f %5.2f x %4.2f" $cluster [dict size [dict get $clusters $cluster]] $x $y $width $height]
      } else {
        say [format "  %-7s %5d %9s %9s" $cluster [dict size [dict get $clusters $cluster]] - -]
      }
    }
    foreach problem [lrange [dict get $figures problems] 0 19] {
      say "  FAIL  $problem"
    }
    if {[dict exists $figures unswapped]} {
      say "  note  spare flops still $plain_flop: [llength [dict get $figures unswapped]], so the scan swap has not run on this database"
    }
    if {[dict exists $figures resized]} {
      say "  note  spare flops sized by the flow: [join [dict get $figures resized] {, }]"
    }

    # Judge the clusters
    verdict "clusters" [dict size $clusters] == [dict get $plan clusters] ""
    verdict "spare cells" [dict get $figures spare_cells] == [expr {[dict get $plan clusters] * $cluster_size}] ""
    verdict "broken clusters and stray spare cells" [llength [dict get $figures problems]] <= 0 ""

    # Judge the distance from the registers
    set registers [llength [dict get $figures registers]]
    set kinds [join [lmap {master count} [dict get $figures register_masters] {string cat "$count $master"}] ", "]
    say "  Registers: $registers sequential cells that are no macro and no spare ($kinds)"
    if {$registers == 0} {
      say "  FAIL  no register found, so no distance was measured"
      incr checks
      incr failures
    } elseif {[dict get $distances unplaced]} {
      say "  FAIL  [dict get $distances unplaced] of $registers registers are not placed, so no distance was measured"
      incr checks
      incr failures
    } elseif {![dict size $centres]} {
      say "  FAIL  no placed cluster, so no distance was measured"
      incr checks
      incr failures
    } else {
      set limit [format %.1f [expr {$bound * (1 + $distance_tolerance)}]]
      verdict "largest register distance, straight" [format %.2f [dict get $distances straight]] <= $limit um \
        [dict get $distances straight_at]
      info_line "largest register distance, Manhattan" [format %.2f [dict get $distances manhattan]] um \
        [dict get $distances manhattan_at]
      info_line "registers beyond [format %.0f $bound] um, straight" [dict get $distances beyond] "" "of $registers"
    }

    # Give the spare share of cells, area, utilisation and scan flops
    set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / pow([$block getDbUnitsPerMicron], 2)}]
    set spare_area [dict get $figures spare_area]
    set used_area [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
    info_line "spare cells" [dict get $figures spare_cells] "" \
      [format "of %d cells, %.3f %%" [dict get $figures cells] [percent [dict get $figures spare_cells] [dict get $figures cells]]]
    info_line "spare cell area" [format %.3f $spare_area] um2 \
      [format "of %.1f um2 of cells, %.3f %%" [dict get $figures cell_area] [percent $spare_area [dict get $figures cell_area]]]
    info_line "utilisation, spares' points" [format %.3f [percent $spare_area $core_area]] "" \
      [format "of %.3f %% over the %.1f um2 core, %.3f %% without them" [percent $used_area $core_area] $core_area \
        [percent [expr {$used_area - $spare_area}] $core_area]]
    info_line "spare scan flops" [dict get $figures spare_scan_flops] "" \
      [format "of %d scan flops, %.3f %%" [dict get $figures scan_flops] \
        [percent [dict get $figures spare_scan_flops] [dict get $figures scan_flops]]]

    # Give the spare share of the level's power
    if {$level eq "placed"} {
      continue
    }
    if {$skip_power} {
      say "  skip  spare power (SPARE_SKIP_POWER is set)"
      continue
    }

    # A missing or stale table fails the power alone, so that the other figures are still given
    if {[catch {spare_power $signoff_root/$design/power/instances.tsv [dict get $figures spare_names]} power]} {
      say "  FAIL  spare power could not be measured: [lindex [split $power \n] 0]"
      incr checks
      incr failures
      continue
    }
    dict set measured $level power $power
    info_line "spare power" [format %.2f [expr {1e6 * [dict get $power spare]}]] uW \
      [format "of %.3f mW in %d instances, %.3f %%, flops %.2f uW" [expr {1e3 * [dict get $power total]}] [dict get $power rows] \
        [percent [dict get $power spare] [dict get $power total]] [expr {1e6 * [dict get $power spare_flops]}]]

    # Compare with the signed-off total, which adds the SRAMs' own power
    # The top's report gives the whole block, so it is used further down.
    set signed [signoff_total $signoff_root/$design/report.json]
    dict set measured $level signed $signed
    if {$signed ne "" && $level eq "slice"} {
      info_line "spare power of the signed-off total" [format %.4f [percent [expr {1e3 * [dict get $power spare]}] $signed]] % \
        [format "of %.3f mW" $signed]
    }
  }

  # Add up the whole block, one top and its slices
  set slice [dict get $measured slice]
  set top [dict get $measured top]
  set copies [dict get $top slices]
  if {$copies == 0} {
    error "the top places no fdb_slice"
  }
  say ""
  say "Whole block (top and $copies slices)"
  set part [expr {[dict get $top spare_cells] + $copies * [dict get $slice spare_cells]}]
  set whole [expr {[dict get $top cells] + $copies * [dict get $slice cells]}]
  info_line "spare cells" $part "" [format "of %d cells, %.3f %%" $whole [percent $part $whole]]
  set part [expr {[dict get $top spare_area] + $copies * [dict get $slice spare_area]}]
  set whole [expr {[dict get $top cell_area] + $copies * [dict get $slice cell_area]}]
  info_line "spare cell area" [format %.2f $part] um2 [format "of %.1f um2 of cells, %.3f %%" $whole [percent $part $whole]]
  set part [expr {[dict get $top spare_scan_flops] + $copies * [dict get $slice spare_scan_flops]}]
  set whole [expr {[dict get $top scan_flops] + $copies * [dict get $slice scan_flops]}]
  info_line "spare scan flops" $part "" [format "of %d scan flops, %.3f %%" $whole [percent $part $whole]]
  if {[dict exists $top power] && [dict exists $slice power]} {
    set part [expr {[dict get $top power spare] + $copies * [dict get $slice power spare]}]

    # Leave out the slices' rows of the top's table, which the slices' own tables give
    set whole [expr {[dict get $top power total] - [dict get $top power slices] + $copies * [dict get $slice power total]}]
    info_line "spare power" [format %.2f [expr {1e6 * $part}]] uW \
      [format "of %.3f mW in the instance tables, %.3f %%" [expr {1e3 * $whole}] [percent $part $whole]]
    if {[dict get $top signed] ne ""} {
      info_line "spare power of the signed-off total" [format %.4f [percent [expr {1e3 * $part}] [dict get $top signed]]] % \
        [format "of %.3f mW" [dict get $top signed]]
    }
  }
} message]} {
  say "  FAIL  [lindex [split $message \n] 0]"
  say "spare_figures: FAIL (the figures could not be measured)"
  close $report
  exit 1
}

say ""
if {$failures} {
  say "spare_figures: FAIL ($failures of $checks checks missed)"
  close $report
  exit 1
}
say "spare_figures: PASS ($checks checks)"
close $report
exit 0
