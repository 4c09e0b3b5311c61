# Spare-cell ECO of the routed top
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl

# Load the routed top with its extraction
read_corner_libraries
read_db $::env(ECO_SOURCE)/fdb_top.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/fdb_top_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports
set report [open $eco_dir/reports/eco_spares.txt w]

proc note {line} {
  puts $line
  puts $::report $line
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Worst slack at a pin, or through a pin to an endpoint, at one corner
proc slack {corner min_max to {through ""}} {
  set options [list -to $to -path_delay $min_max -corner $corner -group_path_count 1]
  if {$through ne ""} {
    lappend options -through $through
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    error "no [dict get {max setup min hold} $min_max] path to [get_full_name $to] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc slacks {to {through ""}} {
  set line {}
  foreach {corner min_max} {slow max fast min} {
    lappend line [format %.1f [slack $corner $min_max $to $through]]
  }
  return $line
}

# Find the two output marks of the configuration unit
# Both are scan flops without a reset, so the ECO joins the reset into each
# one's data input. The netlist has no separate enable for them: the hold
# mux sits in the data logic.
set targets {}
foreach name {cfg_out_first cfg_out_last} {
  set register [find_one "u_cfg_unit.$name\$*"]
  if {![string match SDFH* [[$register getMaster] getName]]} {
    error "[$register getName] is [[$register getMaster] getName], not a scan flop"
  }
  lappend targets $name $register
}

# Trace the reset tree
# The register top_rst_n of the reset pipe holds the reset as it is read
# (low asserts), so its QN carries the reset asserted high. The walk
# follows buffers and inverters and keeps each net's polarity.
set reset_register [find_one {u_reset.top_rst_n$*}]
set queue [list [list [[$reset_register findITerm QN] getNet] 1]]
set reset_nets {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net high
  if {[dict exists $reset_nets $net]} {
    continue
  }
  dict set reset_nets $net $high
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] [expr {[string match INV* [$master getName]] ? !$high : $high}]]
    }
  }
}
note "Reset tree: [dict size $reset_nets] nets from [$reset_register getName]"

# Choose a spare OR2 for each register
# The configuration unit's clusters are 00 to 03 of the spare plan. An OR2
# is free while both inputs sit on its cluster's low tie and its output is
# open. The nearest free one is taken.
proc free_or {cluster} {
  set gate [$::block findInst spare_${cluster}_or]
  set tie [$::block findNet spare_${cluster}_lo]
  if {$gate eq "NULL" || $tie eq "NULL"} {
    return NULL
  }
  if {[[$gate findITerm A] getNet] ne $tie || [[$gate findITerm B] getNet] ne $tie
      || [[$gate findITerm Y] getNet] ne "NULL"} {
    return NULL
  }
  return $gate
}

set changed {}
proc changed_net {net} {
  if {[$net getName] ni $::changed} {
    lappend ::changed [$net getName]
  }
}

foreach {name register} $targets {
  lassign [center $register] x y
  set best ""
  foreach cluster {00 01 02 03} {
    set gate [free_or $cluster]
    if {$gate eq "NULL"} {
      continue
    }
    lassign [center $gate] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $gate $distance]
    }
  }
  if {$best eq ""} {
    error "no free spare OR2 in the configuration unit's clusters for [$register getName]"
  }
  lassign $best gate distance
  lassign [center $gate] gate_x gate_y

  # Take the net of the reset asserted high that stays smallest with the gate
  # The whole net is routed again, so its span with the gate added, half
  # the perimeter of its pins' box, is what counts; fewer loads win a tie.
  set reset ""
  dict for {net high} $reset_nets {
    if {!$high} {
      continue
    }
    set xs [list $gate_x]
    set ys [list $gate_y]
    set nearest 1e30
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
      lassign [center [$iterm getInst]] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
      set nearest [expr {min($nearest, abs($pin_x - $gate_x) + abs($pin_y - $gate_y))}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$reset eq "" || $span < [lindex $reset 3]
        || ($span == [lindex $reset 3] && $loads < [lindex $reset 2])} {
      set reset [list $net $nearest $loads $span]
    }
  }
  lassign $reset reset_net reset_distance reset_loads reset_span

  # Read the data input's slack before the change
  set data_pin [sta::find_pin "[$register getName]/D"]
  set data_net [[$register findITerm D] getNet]
  if {[$data_net isDoNotTouch] || [$reset_net isDoNotTouch]} {
    error "[$data_net getName] or [$reset_net getName] is dont_touch"
  }
  set before [slacks $data_pin]
  note [format "%s: %s, D on %s, slack before %s ps (setup at SS, hold at FF)" $name [$register getName] \
    [$data_net getName] [join $before " / "]]
  note [format "  spare %s at %.1f um, reset net %s (%d loads) with a pin %.1f um from it, %.1f um span with it" \
    [$gate getName] $distance [$reset_net getName] $reset_loads $reset_distance $reset_span]

  # Rewire the spare OR2 between the old data net, the reset and the register
  # The gate and its tie net are dont_touch in every stage, so they are
  # released for the edit and set again after it.
  set tie [[$gate findITerm A] getNet]
  $gate setDoNotTouch 0
  $tie setDoNotTouch 0
  set next [odb::dbNet_create $block eco_${name}_next]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $next
  [$gate findITerm Y] connect $next

  # Put the later input on the faster pin
  # Each order is timed with the new wires unextracted (pin loads only),
  # and the order with the larger worst setup slack of the two inputs is kept.
  set orders {}
  foreach {data_input reset_input} {A B B A} {
    [$gate findITerm A] disconnect
    [$gate findITerm B] disconnect
    [$gate findITerm $data_input] connect $data_net
    [$gate findITerm $reset_input] connect $reset_net
    set data_slacks [slacks $data_pin [sta::find_pin "[$gate getName]/$data_input"]]
    set reset_slacks [slacks $data_pin [sta::find_pin "[$gate getName]/$reset_input"]]
    set worst [expr {min([lindex $data_slacks 0], [lindex $reset_slacks 0])}]
    note [format "  data on %s: data %s ps, reset %s ps" $data_input [join $data_slacks " / "] [join $reset_slacks " / "]]
    lappend orders [list $worst $data_input $reset_input $data_slacks $reset_slacks]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $orders] 0] worst data_input reset_input data_slacks reset_slacks
  [$gate findITerm A] disconnect
  [$gate findITerm B] disconnect
  [$gate findITerm $data_input] connect $data_net
  [$gate findITerm $reset_input] connect $reset_net
  $gate setDoNotTouch 1
  $tie setDoNotTouch 1
  note [format "  kept data on %s and reset on %s: slack after %s ps" $data_input $reset_input [join [slacks $data_pin] " / "]]
  foreach net [list $data_net $next $reset_net $tie] {
    changed_net $net
  }
}

# Check every changed net
# Each keeps one driver and at least one load, and the tie nets keep their
# tie cell.
foreach name $changed {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $name has $drivers drivers and $loads loads after the ECO"
  }
}
note "Nets whose pins changed: [llength $changed] ([join $changed { }])"

# Write the rewired database and the nets to route
write_db $eco_dir/edited.odb
set file [open $eco_dir/nets.txt w]
puts $file [join $changed \n]
close $file
close $report
puts "Rewired database written: $eco_dir/edited.odb"
