# Widths of the supply shapes on M6 and M7

# Return the supply shapes on M6 and M7 that are wider than the layer's
# largest width across its direction (0.64 um on both: M6.W.2 and M7.W.2).
# Straps and the metal of every via count, because a via stack leaves a pad
# on each layer that it passes.
proc wide_supply_shapes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round(0.64 * $dbu)}]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # {layer xMin yMin xMax yMax} of the strap, or of each layer of the via
        set boxes {}
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          lassign [$wire getViaXY] x y
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          if {$layer eq "NULL"} {
            continue
          }
          set name [$layer getName]
          if {$name eq "M6"} {
            set across [expr {$y2 - $y1}]
          } elseif {$name eq "M7"} {
            set across [expr {$x2 - $x1}]
          } else {
            continue
          }
          if {$across > $limit} {
            lappend wide [format "%s %s %.3f um at (%.2f, %.2f)" [$net getName] $name \
              [expr {double($across) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
          }
        }
      }
    }
  }
  return $wide
}

# Stop when any supply shape on M6 or M7 is too wide
proc check_strap_widths {} {
  set wide [wide_supply_shapes]
  if {[llength $wide]} {
    error "[llength $wide] supply shapes on M6 or M7 are wider than 0.64 um across their direction, for example [join [lrange $wide 0 4] {; }]"
  }
  puts "Supply shapes on M6 and M7: none wider than 0.64 um across their direction"
}
