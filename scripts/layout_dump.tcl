# Instance boxes for the layout picture

# Open the database named by DB and the output named by OUT
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set out [open $::env(OUT) w]

# Write the die, then each placed instance and each pin
set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / double($units)}],[expr {[$die yMin] / double($units)}],[expr {[$die xMax] / double($units)}],[expr {[$die yMax] / double($units)}],"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {[[$inst getMaster] isFiller] || [string match "TAP*" [[$inst getMaster] getName]]} {
    continue
  }
  puts $out "$kind,[expr {[$box xMin] / double($units)}],[expr {[$box yMin] / double($units)}],[expr {[$box xMax] / double($units)}],[expr {[$box yMax] / double($units)}],[$inst getName]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin,[expr {[$box xMin] / double($units)}],[expr {[$box yMin] / double($units)}],[expr {[$box xMax] / double($units)}],[expr {[$box yMax] / double($units)}],[$term getName]"
  }
}
close $out
puts "layout_dump: wrote $::env(OUT)"
