# Floorplan and scan check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "fdb_slice"}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$level/3_3_detail_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/$level/config.mk"}]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the settings
puts "Settings from $config_file"
set settings {}
set file [open $config_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  if {![dict exists $::settings $name]} {
    return ""
  }
  return [dict get $::settings $name]
}
set top_layer [expr {$level eq "fdb_top" ? "M7" : "M6"}]
check {[setting MIN_ROUTING_LAYER] eq "M2"} "lowest routing layer is M2 ([setting MIN_ROUTING_LAYER])"
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "highest routing layer is $top_layer ([setting MAX_ROUTING_LAYER])"
check {[setting SCAN_CHAINS] == 4} "four scan chains ([setting SCAN_CHAINS])"
if {$level eq "fdb_slice"} {
  check {[setting CORE_UTILIZATION] == 53} "target utilisation is 53% ([setting CORE_UTILIZATION])"
  check {[setting PIN_LAYERS] eq "M4 M6"} "pins on M4 and M6 ([setting PIN_LAYERS])"
}

# Read the placed design
puts "Design from $odb_file"
if {![file exists $odb_file]} {
  puts "  FAIL  $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set layer_number {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}

# Sort the instances
set macros {}
set cells {}
set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
    if {[string match SDFH* [$master getName]]} {
      lappend scan_flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend other_flops $inst
    }
  }
}

# Check the utilisation
puts "Utilisation"
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "fdb_slice"} {
  set planned [odb::dbDoubleProperty_find $block planned_utilisation]
  check {$planned ne "NULL" && abs([$planned getValue] - 53.0) <= 2.0} \
    "outline derived at 53% utilisation ([expr {$planned eq "NULL" ? "none" : [format %.1f [$planned getValue]]}]%)"
  check {$placed <= 65.0} "placed utilisation at most 65% ([format %.1f $placed]%)"
} else {
  puts "  note  top utilisation [format %.1f $placed]% (slices count as macros)"
}

# Check that every macro has a pin channel on its west side
puts "Keep-outs"
proc blockage_covers {x1 y1 x2 y2} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$level eq "fdb_slice"} {
  set channel_dbu [expr {round(5.5 * $dbu)}]
  set channels_ok 1
  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $channel_dbu}]
    if {![blockage_covers $x1 [$box yMin] [$box xMin] [$box yMax]]} {
      set channels_ok 0
      puts "        no hard channel west of [$inst getName]"
    }
    lappend keepouts [list $x1 [$box yMin] [$box xMin] [$box yMax]]
  }
  check {$channels_ok} "each macro has a hard pin channel of at least 5.5 um on its west side"
} else {
  set columns {}
  set rows {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  for {set row 1} {$row < [llength $rows]} {incr row} {
    set channel_bottom [lindex $rows [expr {$row - 1}] 1]
    set channel_top [lindex $rows $row 0]
    dict for {x1 x2} $columns {
      lappend keepouts [list $x1 $channel_bottom $x2 $channel_top]
    }
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "        [$inst getName] lies in a keep-out"
      }
      break
    }
  }
}
check {$intruders == 0} "no cell lies on a macro or in a channel ($intruders)"

# Check the slice outline, macro rows and pins
if {$level eq "fdb_slice"} {
  puts "Outline"
  check {[$die xMin] == [$core xMin] && [$die yMin] == [$core yMin] && [$die xMax] == [$core xMax] && [$die yMax] == [$core yMax]} \
    "core fills the die"
  set aspect [expr {$die_height / $die_width}]
  check {$aspect >= 1.4 && $aspect <= 1.6} "outline about 3:2, long side north-south ([format %.3f $die_width] x [format %.3f $die_height] um)"

  # Hold the outline to the one frozen with the RTL
  set frozen_outline {117.396 177.120}
  check {abs($die_width - [lindex $frozen_outline 0]) < 0.0005 && abs($die_height - [lindex $frozen_outline 1]) < 0.0005} \
    "outline is the frozen [join $frozen_outline { x }] um ([format %.3f $die_width] x [format %.3f $die_height] um)"

  puts "Macros"
  check {[llength $macros] == 10} "ten SRAM macros ([llength $macros])"
  set tolerance [expr {round(0.05 * $dbu)}]
  set rows_ok 1
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {[regexp {u_bank0\M} $name]} {
      set flush [expr {abs([$box yMax] - [$die yMax]) <= $tolerance}]
      set wanted R0
    } else {
      set flush [expr {abs([$box yMin] - [$die yMin]) <= $tolerance}]
      set wanted MX
    }
    if {!$flush || $orientation ne $wanted} {
      set rows_ok 0
      puts "        $name is $orientation at [um [$box xMin]] [um [$box yMin]], expected $wanted flush with its edge"
    }
  }
  check {$rows_ok} "bank 0 in a row on the north edge (R0), bank 1 on the south edge (MX), pins west"

  puts "Pins"
  source flow/fdb_slice/pin_order.tcl
  set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
  set band_bottom [expr {$macro_height + 3.0 - 0.05}]
  set band_top [expr {$die_height - $macro_height - 3.0 + 0.05}]
  set side_ok 1
  set band_ok 1
  set layer_ok 1
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      set side_ok 0
      puts "        $name is not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] != [$die xMin]} {
      set side_ok 0
      puts "        $name is not on the west edge"
    }
    if {$y < $band_bottom || $y > $band_top} {
      set band_ok 0
      puts "        $name at [format %.3f $y] um lies outside the pin band"
    }
    if {$layer ni {M4 M6}} {
      set layer_ok 0
      puts "        $name is on $layer"
    }
    lappend positions [list $name $y]
  }
  check {$side_ok} "every signal pin on the west (spine) edge"
  check {$band_ok} "every signal pin between [format %.2f $band_bottom] and [format %.2f $band_top] um"
  check {$layer_ok} "every signal pin on M4 or M6"
  lassign [slice_pin_order] north south
  set placed_order {}
  foreach position [lsort -real -decreasing -index 1 $positions] {
    lappend placed_order [lindex $position 0]
  }
  check {$placed_order eq [concat $north clk $south]} "pin order north to south matches the spine order"
  set clk_y [lindex [lsearch -inline -index 0 $positions clk] 1]
  check {abs($clk_y - $die_height / 2) <= 0.5} "clk at the centre of the edge ([format %.3f $clk_y] um)"
}

# Check the top's slice placement and pins
if {$level eq "fdb_top"} {
  puts "Slices"
  set slices {}
  foreach inst $macros {
    if {[regexp {^u_slice(\d)$} [$inst getName] -> number]} {
      dict set slices $number $inst
    }
  }
  check {[dict size $slices] == 8} "eight slices u_slice0 to u_slice7 ([dict size $slices])"
  set place_ok 1
  set row_tops {}
  dict for {number inst} $slices {
    set box [$inst getBBox]
    set wanted [expr {$number % 2 ? "R0" : "MY"}]
    set edge_ok [expr {$number % 2 ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
    if {[$inst getOrient] ne $wanted || !$edge_ok} {
      set place_ok 0
      puts "        u_slice$number is [$inst getOrient] at [um [$box xMin]], expected $wanted on its side"
    }
    dict lappend row_tops [expr {$number / 2}] [$box yMax]
  }
  check {$place_ok} "even slices MY on the west, odd slices R0 on the east"
  set rows_ok 1
  set channel_ok 1
  for {set row 0} {$row < 4} {incr row} {
    set tops [lsort -unique [dict get $row_tops $row]]
    if {[llength $tops] != 1} {
      set rows_ok 0
    }
    if {$row > 0} {
      set upper [lindex [dict get $row_tops [expr {$row - 1}]] 0]
      set height [[[dict get $slices 0] getMaster] getHeight]
      set gap [um [expr {$upper - $height - [lindex $tops 0]}]]
      if {$gap < 0} {
        set rows_ok 0
      }
      if {$gap > 10.0} {
        set channel_ok 0
        puts "        channel above row $row is [format %.3f $gap] um"
      }
    }
  }
  check {$rows_ok} "slice s in row s/2, row 0 at the north"
  check {$channel_ok} "channels between rows at most 10 um"

  puts "Outline"
  set spine [um [expr {[[[dict get $slices 1] getBBox] xMin] - [[[dict get $slices 0] getBBox] xMax]}]]
  set north_band [um [expr {[$die yMax] - [[[dict get $slices 0] getBBox] yMax]}]]
  set south_band [um [expr {[[[dict get $slices 6] getBBox] yMin] - [$die yMin]}]]
  check {abs($spine - 40.0) <= 0.5} "spine about 40 um wide ([format %.3f $spine])"
  check {abs($north_band - 20.0) <= 0.5 && abs($south_band - 20.0) <= 0.5} \
    "bands about 20 um at the north and south edges ([format %.3f $north_band], [format %.3f $south_band])"
  puts "  note  die [format %.3f $die_width] x [format %.3f $die_height] um"

  puts "Power"
  set reached_ok 1
  dict for {number inst} $slices {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
              || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
            continue
          }
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M6"} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        set reached_ok 0
        puts "        no via reaches the M6 $net straps of u_slice$number"
      }
    }
  }
  check {$reached_ok} "the top's M8 straps reach every slice's M6 straps"

  puts "Pins"
  set west_right [[[dict get $slices 0] getBBox] xMax]
  set east_left [[[dict get $slices 1] getBBox] xMin]
  set pins_ok 1
  set layer_ok 1
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      set pins_ok 0
      puts "        $name is not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set north [expr {[$box yMax] == [$die yMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    if {[dict get $layer_number [[$box getTechLayer] getName]] > [dict get $layer_number M7]} {
      set layer_ok 0
    }
    if {[regexp {^client(\d)_} $name -> client]} {
      set column [dict get $slices $client]
      set inside [expr {$x >= [[$column getBBox] xMin] && $x <= [[$column getBBox] xMax]}]
      set edge [expr {$client < 4 ? $north : $south}]
      if {!$inside || !$edge} {
        set pins_ok 0
        puts "        $name is not on its slice's edge above its column"
      }
    } elseif {[regexp {^(cfg_|clk$)} $name]} {
      if {!$north || $x < $west_right || $x > $east_left} {
        set pins_ok 0
        puts "        $name is not on the north edge at the spine"
      }
    }
  }
  check {$pins_ok} "client pins above their columns (0 to 3 north, 4 to 7 south), cfg and clk north at the spine"
  check {$layer_ok} "every signal pin at or below M7"
}

# Trace the scan chains
# A chain runs from scan_in through SI and QN of each scan flop to scan_out,
# across any buffers that placement repair added.
puts "Scan chains"
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [concat $found [scan_loads [$output getNet]]]
        }
      }
    }
  }
  return $found
}
set offset [setting SCAN_CHAIN_OFFSET]
set visited {}
set lengths {}
set chains_ok 1
for {set chain $offset} {$chain < $offset + 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set inst [lindex $flops 0 1]
      if {[dict exists $visited [$inst getName]]} {
        set end "a loop"
        break
      }
      dict set visited [$inst getName] $chain
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {![llength $flops] && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set end "a fork of [llength $flops] flops and [llength $ports] ports"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    set chains_ok 0
    puts "        chain $chain ends at $end after $length flops"
  }
  if {$last ne "" && [regexp -nocase {sync} [$last getName]]} {
    set chains_ok 0
    puts "        chain $chain ends on a synchroniser stage [$last getName]"
  }
  lappend lengths $length
  puts "        chain $chain: $length flops"
}
check {$chains_ok} "four chains from scan_in to scan_out, none ending on a synchroniser"
check {[dict size $visited] == [llength $scan_flops]} "every scan flop on a chain ([dict size $visited] of [llength $scan_flops])"
check {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced ($lengths)"
check {[llength $other_flops] == 0} "no flop without scan ([llength $other_flops])"

# Check the layers of pins and supply wires
puts "Routing layers"
set supply_top [expr {$level eq "fdb_top" ? "M9" : "M6"}]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[dict get $layer_number $layer] > [dict get $layer_number $supply_top]} {
        lappend high "[$net getName] on $layer"
      }
    }
  }
}
check {![llength $high]} "supply wires at or below $supply_top ([llength $high] above)"
set supply_pins_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_top} {
        set supply_pins_ok 0
      }
    }
  }
}
check {$supply_pins_ok} "supply pins on $supply_top"

if {$failures} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
