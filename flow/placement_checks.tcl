# Placement stage checks

set failures {}

# Check that every endpoint is constrained
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_report
if {[string trim $setup_report] ne ""} {
  lappend failures "timing setup is not clean:\n[string range $setup_report 0 2000]"
}

# Check that every macro is placed legally
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Check that every supply pin is on its net and the grid holds together
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# Check that the grid reaches every macro supply pin
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin_boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_boxes [[$geometry getTechLayer] getName]
      }
    }
    set reached 0
    set box [$inst getBBox]
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in $pin_boxes
            && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr reached
        }
      }
    }
    if {$reached == 0} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placement checks failed: [llength $failures] problems"
}
puts "Placement checks passed: endpoints constrained, [llength $macros] macros legal, supplies connected"
