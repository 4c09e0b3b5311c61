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
# that each lies over an M6 strap of its net.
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

# Strap widths of the middle layers
# M6 and M7 take only the widths of their width table (0.032 to 0.544 um),
# and no shape on them may be wider than 0.64 um across their direction. A
# via stack that lands an M8 strap straight on an M5 or M6 strap leaves M6
# and M7 pads as wide as the M8 strap (1.6 um), so every step of the grid
# crosses at right angles: M5 up, M6 across, M7 up, M8 across, M9 up. Each
# via then lies inside the crossing of two straps, no wider than either.
set m6_width 0.288
set m7_width 0.544
set m7_pitch 10.8
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

# Build the grid of the spine and bands
# Vias through V6 and V7 take a wider cut pitch than pdngen's default to
# meet their spacing rules, and M8 to M9 vias likewise for the stream-out
# of the wires.
# M9 straps every 2.7 um, VDD and VSS in turn, so that each 16 um bump pad
# covers three straps of its rail. M9 is thin, and with one or two straps
# under a pad the drop crowded round the feed points (2.85% on run 20's
# top, against 2%).
set m9_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] \
  -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m8_width -spacing [expr {$m9_pitch / 2 - $m8_width}] \
  -pitch $m9_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# M7 straps over each slice cross its M6 straps and drop onto them. The
# top's M8 straps over the slice cross the M7 straps, one over each M6
# strap, and its M9 straps cross the M8 straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells fdb_slice -halo {1 1 1 1}
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid slice -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch \
  -offset $m8_offset -starts_with $starts_with
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

pdngen

# Check the widths on M6 and M7
source $::env(FLOW_DIR)/fdb_top/strap_width.tcl
check_strap_widths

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
