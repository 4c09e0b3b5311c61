# Layout facts for the integration notes

# Open the top's database named by DB and write the JSON named by OUT
read_db $::env(DB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} {
  global units
  return [format %.3f [expr {$value / $units}]]
}

# Write the die and the slices
set die [$block getDieArea]
set parts {}
lappend parts "\"die\": \[[um [$die xMin]], [um [$die yMin]], [um [$die xMax]], [um [$die yMax]]\]"
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend slices [format {{"name": "%s", "master": "%s", "box": [%s, %s, %s, %s], "orient": "%s"}} \
    [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getOrient]]
}
if {![llength $slices]} {
  error "no macro in [$block getName]"
}
lappend parts "\"macros\": \[[join $slices {, }]\]"

# Write each signal pin's centre and layer
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend pins [format {{"name": "%s", "layer": "%s", "x": %s, "y": %s}} \
        [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
lappend parts "\"pins\": \[[join $pins {, }]\]"

set out [open $::env(OUT) w]
puts $out "\{[join $parts {, }]\}"
close $out
puts "integration_layout: wrote $::env(OUT) with [llength $slices] macros and [llength $pins] pin shapes"
