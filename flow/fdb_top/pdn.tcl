# Top power grid
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $stage_dir/2_2_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slice straps
# The slice's supply pins are its M6 straps, VDD and VSS half a pitch apart.
# The top's M8 straps over a slice are laid out in the slice's own frame so
# that each lands on an M6 strap of its net in every row.
set slice_master [[ord::get_db] findMaster fdb_slice]
set strap_pitch 5.4
set m8_width 1.6
foreach net {VDD VSS} {
  set lowest ""
  foreach mpin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set centre [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$lowest eq "" || $centre < $lowest} {
          set lowest $centre
        }
      }
    }
  }
  set edge [expr {fmod($lowest - $m8_width / 2, $strap_pitch)}]
  if {$edge < 0} {
    set edge [expr {$edge + $strap_pitch}]
  }
  dict set strap_edge $net $edge
}
set first_net [expr {[dict get $strap_edge VDD] < [dict get $strap_edge VSS] ? "VDD" : "VSS"}]
set second_net [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
set m8_spacing [expr {[dict get $strap_edge $second_net] - [dict get $strap_edge $first_net] - $m8_width}]
set m8_offset [expr {[dict get $strap_edge $first_net] + $m8_width / 2}]
set starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
puts "Slice M8 straps: $first_net first, centred [format %.3f $m8_offset] um above the slice, spacing [format %.3f $m8_spacing] um"

# Build the grid of the spine and bands
# M6 and M8 both run east-west, so the spine's M5 straps climb straight to
# M8. Vias through V6 need a wider cut pitch than pdngen's default to meet
# V6 spacing, and M8 to M9 vias likewise for the stream-out of the wires.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m8_width -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# M8 straps over each slice sit on its M6 straps and drop onto them by via
# stacks through M7. The M9 straps of the top cross them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells fdb_slice -halo {1 1 1 1}
add_pdn_stripe -grid slice -layer M8 -width $m8_width -spacing $m8_spacing -pitch [expr {2 * $strap_pitch}] \
  -offset $m8_offset -starts_with $starts_with
add_pdn_connect -grid slice -layers {M6 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

pdngen

# Move signal pins off the strap ends
# A clearance of 0.1 um covers the M5 spacing and end-of-line rules.
source $::env(FLOW_DIR)/fdb_top/pin_clearance.tcl
set moved [clear_pins_from_straps [expr {round(0.1 * $dbu)}]]
puts "Pins moved off the straps: [llength $moved] ([join $moved {, }])"

# Keep the supply pins on M9 alone
keep_supply_pins M9

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn.odb
