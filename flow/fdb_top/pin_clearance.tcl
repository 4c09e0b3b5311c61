# Pin clearance from the straps

# Return 1 when a box keeps the clearance from every strap near it
proc clear_of_straps {boxes x1 y1 x2 y2 clearance} {
  foreach strap $boxes {
    lassign $strap sx1 sy1 sx2 sy2
    if {$x2 + $clearance > $sx1 && $x1 - $clearance < $sx2
        && $y2 + $clearance > $sy1 && $y1 - $clearance < $sy2} {
      return 0
    }
  }
  return 1
}

# Move edge pins away from strap ends on their layer
# A signal pin at the die edge that lies across or beside the end of a
# supply strap on its own layer cannot be left by the router: the M5
# straps end 0.055 um from the south pins. Such a pin moves along its edge
# to the nearest track that keeps the clearance from every strap and from
# the other pins. Returns the names of the moved pins.
proc clear_pins_from_straps {clearance} {
  set block [ord::get_db_block]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }

  # Collect the signal pins on strap layers
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $straps $layer]} {
          lappend pins [list $bterm $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set moved {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins $index] bterm bpin layer x1 y1 x2 y2
    if {[clear_of_straps [dict get $straps $layer] $x1 $y1 $x2 $y2 $clearance]} {
      continue
    }
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set step [lindex [$grid getGridPatternX 0] 2]
    set found 0
    for {set offset 1} {$offset <= 20 && !$found} {incr offset} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $offset * $step}]
        set nx1 [expr {$x1 + $shift}]
        set nx2 [expr {$x2 + $shift}]
        if {![clear_of_straps [dict get $straps $layer] $nx1 $y1 $nx2 $y2 $clearance]} {
          continue
        }
        set free 1
        foreach other $pins {
          lassign $other other_bterm other_bpin other_layer ox1 oy1 ox2 oy2
          if {$other_bpin ne $bpin && $other_layer eq $layer && $oy1 < $y2 && $y1 < $oy2
              && $nx2 + $step > $ox1 && $nx1 - $step < $ox2} {
            set free 0
            break
          }
        }
        if {$free} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "no clear track for pin [$bterm getName] on $layer"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new_pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $new_pin [[[ord::get_db] getTech] findLayer $layer] $nx1 $y1 $nx2 $y2
    $new_pin setPlacementStatus $status
    lset pins $index [list $bterm $new_pin $layer $nx1 $y1 $nx2 $y2]
    lappend moved [$bterm getName]
  }
  return $moved
}
