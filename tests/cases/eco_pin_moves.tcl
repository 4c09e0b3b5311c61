# Pin moves of a simulated ECO on the routed top
# Two load pins of the configuration unit's output framing logic move to
# nets that pass beside them: the cfg_out_first data gate's B input to the
# register's own QN, and the cfg_out_last data gate's A input to the net of
# the inverter beside it. The change has no function and stands in for a
# spare-cell rewiring of the same size. Every net keeps its driver and a
# load. Run alone, the script reads ECO_SOURCE and writes ECO_EDITED; a
# caller that has the database loaded sources it instead.
set standalone [info exists ::env(ECO_EDITED)]
if {$standalone} {
  read_db $::env(ECO_SOURCE)
}
set block [ord::get_db_block]
set moves {
  _22004_ B _00114_
  _22003_ A _10516_
}

# Move each pin and collect the nets whose pins changed
set eco_nets {}
foreach {inst_name pin net_name} $moves {
  set inst [$block findInst $inst_name]
  set target [$block findNet $net_name]
  if {$inst eq "NULL" || $target eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "$inst_name/$pin or net $net_name is not in the routed top"
  }
  set iterm [$inst findITerm $pin]
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  puts "Moved $inst_name/$pin from [$source getName] to $net_name"
  foreach net [list $source $target] {
    if {[$net getName] ni $eco_nets} {
      lappend eco_nets [$net getName]
    }
  }
}

# Check that every net keeps one driver and a load
foreach name $eco_nets {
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
    error "net $name has $drivers drivers and $loads loads after the moves"
  }
}
puts "Nets whose pins changed: $eco_nets"

# Write the edited database and the list of nets
if {$standalone} {
  write_db $::env(ECO_EDITED)
  set file [open $::env(ECO_NETS) w]
  puts $file [join $eco_nets \n]
  close $file
}
