# Supply shapes for the strap width check
# Builds a small block on the kit's technology with legal VDD straps on M6
# and M7, and, with STRAP_CASE=faulty, an M6 strap as tall as an M8 strap
# and a via whose M7 pad is as wide as one, as a via stack from M8 left them.
source $::env(FLOW_DIR)/fdb_top/strap_width.tcl
set db [ord::get_db]
odb::read_lef $db $::env(TECH_LEF)
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip strap_case]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {40 * $dbu}] [expr {40 * $dbu}]]
set net [odb::dbNet_create $block VDD]
$net setSpecial
$net setSigType POWER
set swire [odb::dbSWire_create $net ROUTED]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc strap {layer x1 y1 x2 y2} {
  odb::dbSBox_create $::swire [$::tech findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2] STRIPE
}

# Legal: an M6 strap 0.288 um tall and an M7 strap 0.544 um wide
strap M6 0 2.0 40 2.288
strap M7 10.0 0 10.544 40

if {$::env(STRAP_CASE) eq "faulty"} {
  # An M6 strap 1.6 um tall
  strap M6 0 20.0 40 21.6
  # A via with an M7 pad 1.6 um wide
  set via [odb::dbVia_create $block strap_case_via7]
  odb::dbBox_create $via [$tech findLayer M7] [um -0.8] [um -0.06] [um 0.8] [um 0.06]
  odb::dbBox_create $via [$tech findLayer V7] [um -0.02] [um -0.02] [um 0.02] [um 0.02]
  odb::dbBox_create $via [$tech findLayer M8] [um -0.8] [um -0.06] [um 0.8] [um 0.06]
  odb::dbSBox_create $swire $via [um 30] [um 30] STRIPE
}

check_strap_widths
