# Shared stage setup

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)

proc read_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Read the flow's SDC and stop on any name that matches nothing. The flow
# leaves scan_enable free, so that repair also sees the shift paths.
proc read_constraints {} {
  global scan_enable_free
  set scan_enable_free 1
  with_output_to_variable messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^.*\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {[llength $unmatched]} {
    error "constraint matches nothing in $::env(SDC_FILE):\n[join $unmatched \n]"
  }
}

# Set the platform's wire RC, with the clock on M5
# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of the top's mesh (PSM-0021), so they take the extraction rules' values.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# Keep the synthesis list of cells not to use, but let repair size the scan
# flops, because the swap puts in the weakest one.
proc load_stage {odb} {
  read_libraries
  read_db $::stage_dir/$odb
  read_constraints
  set_parasitics
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
}

proc save_stage {odb} {
  check_spares
  write_db $::stage_dir/$odb
  puts "Stage database written: $::stage_dir/$odb"
}

# Spare cluster contents: name, master and the tie on every input
# A NAND or AND input is tied high and any other input low. The flop comes
# in as a plain flop, so that the scan swap makes it a scan flop like the
# others, and its clock pin joins the clock net.
proc spare_cells {} {
  return {
    inv0  INVx2_ASAP7_75t_L    lo
    inv1  INVx2_ASAP7_75t_L    lo
    nand0 NAND2xp5_ASAP7_75t_L hi
    nand1 NAND2xp5_ASAP7_75t_L hi
    nor0  NOR2xp33_ASAP7_75t_L lo
    nor1  NOR2xp33_ASAP7_75t_L lo
    and   AND2x2_ASAP7_75t_L   hi
    or    OR2x2_ASAP7_75t_L    lo
    xor   XOR2xp5_ASAP7_75t_L  lo
    ao22  AO22x1_ASAP7_75t_L   lo
    oa22  OA22x2_ASAP7_75t_L   lo
    buf   BUFx4f_ASAP7_75t_L   lo
    flop  DFFHQNx1_ASAP7_75t_L lo
    tiehi TIEHIx1_ASAP7_75t_L  -
    tielo TIELOx1_ASAP7_75t_L  -
  }
}

# Check that every spare cluster is whole
# Every stage that writes a database runs this, so a repair, trim or swap
# that touched a spare gate or tie cell stops the flow. The flop is swapped
# for its scan twin, stitched and sized like any other scan flop, but keeps
# its place and its tie.
proc check_spares {} {
  set block [ord::get_db_block]
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster cell]} {
      dict set clusters $cluster $cell $inst
    }
  }
  if {![dict size $clusters]} {
    return
  }
  set problems {}
  dict for {cluster cells} $clusters {
    set ties {hi NULL lo NULL}
    foreach {kind pin} {hi H lo L} {
      if {[dict exists $cells tie$kind]} {
        dict set ties $kind [[[dict get $cells tie$kind] findITerm $pin] getNet]
      }
    }
    foreach {cell master tie} [spare_cells] {
      if {![dict exists $cells $cell]} {
        lappend problems "spare_${cluster}_$cell is missing"
        continue
      }
      set inst [dict get $cells $cell]
      set actual [[$inst getMaster] getName]
      if {$cell eq "flop"} {
        if {$actual ne $master && ![string match SDFHx* $actual]} {
          lappend problems "[$inst getName] is $actual"
        }
        if {[[$inst findITerm CLK] getNet] eq "NULL"} {
          lappend problems "[$inst getName] has no clock"
        }
        set enable [$inst findITerm SE]
        if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
          lappend problems "[$inst getName]/SE is not connected"
        }
      } elseif {$actual ne $master} {
        lappend problems "[$inst getName] is $actual, not $master"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      if {$cell ne "flop" && ![$inst isDoNotTouch]} {
        lappend problems "[$inst getName] is not dont_touch"
      }
      if {$tie eq "-"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($cell eq "flop" && $pin ne "D")} {
          continue
        }
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [dict get $ties $tie]} {
          lappend problems "[$inst getName]/$pin is not on its cluster's tie $tie"
        }
      }
    }
  }
  if {[llength $problems]} {
    error "spare cells changed:\n[join [lrange $problems 0 19] \n]"
  }
  puts "Spare cells: [dict size $clusters] clusters whole"
}

# Report setup slack, the worst path and the cell area of a stage
proc report_stage_timing {stage} {
  estimate_parasitics -placement
  set wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "Timing after $stage: WNS $wns_ps ps, TNS $tns_ps ps"
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set worst ""
  if {$path ne ""} {
    set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }

  # Count the cells, leaving out taps and macros
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  puts "Cells after $stage: $cells, [format %.1f $cell_area] um2, utilisation [format %.1f $utilisation]%"

  set file [open $::stage_dir/timing_summary.txt a]
  puts $file [format "%-20s wns_ps=%s tns_ps=%s cells=%d cell_area_um2=%.1f utilisation_pct=%.1f worst=%s" \
    [string map {" " _} $stage] $wns_ps $tns_ps $cells $cell_area $utilisation $worst]
  close $file
}

# Keep the supply pins on one layer
# pdngen also makes pins of every strap and rail end that touches the die
# edge, which would put supply pins on the lower layers of the abstract.
proc keep_supply_pins {pin_layer} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $pin_layer} {
          lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach strap $straps {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$strap
      $bpin setPlacementStatus FIRM
    }
    puts "$net keeps [llength $straps] pins on $pin_layer"
  }
}
