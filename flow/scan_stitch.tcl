# Scan chains by location

# Remove the logic that drove a net which now has no load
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

# Order the scan flops
# The flops are cut into one horizontal stripe a chain, north to south, with
# equal counts. Each stripe is walked in bands of about 3 um, east and then
# west again, an even number of bands, so that each chain starts and ends
# near the scan pins on the spine edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_offset $::env(SCAN_CHAIN_OFFSET)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -decreasing -index 2 $flops]
set total [llength $flops]
set start 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set end [expr {($stripe + 1) * $total / $chain_count}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set top [lindex $members 0 2]
  set bottom [lindex $members end 2]
  set band_count [expr {max(2, 2 * round(($top - $bottom) / (6.0 * $dbu)))}]
  set band_height [expr {max(1.0, double($top - $bottom + 1) / $band_count)}]
  set order {}
  for {set band 0} {$band < $band_count} {incr band} {
    set row {}
    foreach flop $members {
      if {min(int(($top - [lindex $flop 2]) / $band_height), $band_count - 1) == $band} {
        lappend row $flop
      }
    }
    if {$band % 2} {
      set row [lsort -real -decreasing -index 1 $row]
    } else {
      set row [lsort -real -increasing -index 1 $row]
    }
    set order [concat $order $row]
  }

  # Stitch the chain
  set chain [expr {$chain_offset + $chain_count - 1 - $stripe}]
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
  puts "Scan chain $chain: [llength $order] flops in $band_count bands"
}
