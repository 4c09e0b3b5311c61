# Scan chains by location

# Remove the logic that drove a net which now has no load
# The driver goes before its net, because OpenSTA keeps a stale pin when the
# net goes first.
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Walk a group of flops lane by lane
# Lanes of about 6 um cut the group across one axis and each lane is walked
# along the other, turning at its ends. An even lane count makes the walk
# end on the side where it began, near the chain's scan pins. Axes are list
# indices (1 for x, 2 for y), and each direction is increasing or decreasing.
proc serpentine {flops along along_first across across_first} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set flops [lsort -real -$across_first -index $across $flops]
  set first [lindex $flops 0 $across]
  set extent [expr {abs([lindex $flops end $across] - $first)}]
  set lane_count [expr {max(2, 2 * round($extent / (12.0 * $dbu)))}]
  set lane_size [expr {max(1.0, double($extent + 1) / $lane_count)}]
  set back [expr {$along_first eq "increasing" ? "decreasing" : "increasing"}]
  set order {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set members {}
    foreach flop $flops {
      if {min(int(abs([lindex $flop $across] - $first) / $lane_size), $lane_count - 1) == $lane} {
        lappend members $flop
      }
    }
    set direction [expr {$lane % 2 ? $back : $along_first}]
    set order [concat $order [lsort -real -$direction -index $along $members]]
  }
  return $order
}

# Find the scan flops
set block [ord::get_db_block]
set chain_offset $::env(SCAN_CHAIN_OFFSET)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]

# Group the flops by location, one group a chain with equal counts
# A slice has its scan pins on the west edge, so its chains are horizontal
# stripes walked east and back. The top has its scan pins on the north and
# south edges at the spine, so its chains are quadrants walked from the edge
# and back, starting next to the spine.
set chains {}
if {$::env(SCAN_GROUPS) eq "stripes"} {
  set flops [lsort -real -decreasing -index 2 $flops]
  for {set stripe 0} {$stripe < 4} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $total / 4}] [expr {($stripe + 1) * $total / 4 - 1}]]
    dict set chains [expr {$chain_offset + 3 - $stripe}] [serpentine $members 1 increasing 2 decreasing]
  }
} else {
  set flops [lsort -real -decreasing -index 2 $flops]
  set half [expr {$total / 2}]
  set north [lsort -real -increasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set south [lsort -real -increasing -index 1 [lrange $flops $half end]]
  set north_half [expr {[llength $north] / 2}]
  set south_half [expr {[llength $south] / 2}]
  dict set chains $chain_offset \
    [serpentine [lrange $north 0 [expr {$north_half - 1}]] 2 decreasing 1 decreasing]
  dict set chains [expr {$chain_offset + 1}] \
    [serpentine [lrange $north $north_half end] 2 decreasing 1 increasing]
  dict set chains [expr {$chain_offset + 2}] \
    [serpentine [lrange $south 0 [expr {$south_half - 1}]] 2 increasing 1 decreasing]
  dict set chains [expr {$chain_offset + 3}] \
    [serpentine [lrange $south $south_half end] 2 increasing 1 increasing]
}

# Stitch each chain from scan_in through SI and QN to scan_out
dict for {chain order} $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old
  }
  $scan_out connect $previous
  puts "Scan chain $chain: [llength $order] flops"
}
