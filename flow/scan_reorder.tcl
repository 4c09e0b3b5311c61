# Scan chains ordered by clock leaf

# Chains are stitched by location at global placement, before any clock tree
# exists, so most links joined flops on different leaves of the tree and the
# skew between them needed hold buffers (about 3,300 links in a slice). After
# the tree each chain keeps its flops, its scan_in and its scan_out, and is
# walked leaf by leaf: the leaves in the order of the old walk, the flops of
# a leaf in their old order. Only the links between leaves then see skew.

set block [ord::get_db_block]

# Return the driver of a net, an instance pin or a port
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the pin that a scan path starts from, walking back through buffers
# The result is a flop's QN pin or an input port, then the sink on that
# pin's own net. The buffers passed are kept in scan_buffers.
set scan_buffers {}
proc scan_source {sink} {
  global scan_buffers
  while 1 {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      error "scan pin [$sink getName] is not connected"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      return [list $driver $sink]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list $driver $sink]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan path through [$inst getName] ($master), which is no buffer"
    }
    lappend scan_buffers $inst
    set sink [$inst findITerm A]
  }
}

# Find each chain's links
# follower maps the pin that a flop's SI takes to the flop.
set flops {}
set follower [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] source sink
  lappend flops $inst
  if {[dict exists $follower $source]} {
    error "[$inst getName] and [[dict get $follower $source] getName] shift from one pin"
  }
  dict set follower $source $inst
}

# Walk each chain from its scan_in port
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || ![dict exists $follower $bterm]} {
    continue
  }
  set order {}
  set inst [dict get $follower $bterm]
  while 1 {
    lappend order $inst
    set qn [$inst findITerm QN]
    if {![dict exists $follower $qn]} {
      break
    }
    set inst [dict get $follower $qn]
    if {[llength $order] > [llength $flops]} {
      error "chain $chain loops"
    }
  }
  dict set chains $chain $order
}

# Check that every flop is in one chain
set counted 0
dict for {chain order} $chains {
  incr counted [llength $order]
}
if {$counted != [llength $flops]} {
  error "chains hold $counted of [llength $flops] scan flops"
}

# Return the sink that leads from the last flop to scan_out and to nothing else
# The walk back from the port stops at a net that also feeds logic, because
# moving the buffer that drives it to the new last flop would move that
# logic's input too. The last flop's own output often feeds logic, such as
# an enable's hold path, and the port then shares its buffers.
proc scan_out_sink {block chain last} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set sink $bterm
  while 1 {
    set net [$sink getNet]
    set driver [net_driver $net]
    if {$driver eq [$last findITerm QN]} {
      return $sink
    }
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      error "scan_out\[$chain\] is not driven from [$last getName]"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $sink
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] path through [$inst getName], which is no buffer"
    }
    set sink [$inst findITerm A]
  }
}

# Remove the buffers of old links that now drive nothing
# A buffer's removal can leave the buffer before it without a load, so the
# list is walked until nothing more goes.
proc remove_unloaded_buffers {buffers} {
  set removed {}
  set again 1
  while {$again} {
    set again 0
    foreach inst $buffers {
      if {$inst in $removed} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      lappend removed $inst
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      set again 1
    }
  }
  return [llength $removed]
}

# Count the links whose two flops sit on different leaves
proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Return the logic inputs that a flop's output reaches through buffers
# Scan inputs and ports are left out, so the result is what the reorder must
# not change.
proc logic_loads {flop} {
  set loads {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort $loads]
}
set loads_before [dict create]
foreach inst $flops {
  dict set loads_before $inst [logic_loads $inst]
}

# Order each chain leaf by leaf
# A leaf's place in the walk is the mean position of its flops in the old
# walk, which keeps the walk's path across the level.
set links_before 0
set links_after 0
dict for {chain order} $chains {
  set members [dict create]
  set places [dict create]
  set position 0
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend members $leaf $inst
    dict lappend places $leaf $position
    incr position
  }
  set leaves {}
  dict for {leaf positions} $places {
    lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]]
  }
  set new_order {}
  foreach entry [lsort -real -index 1 $leaves] {
    lappend new_order {*}[dict get $members [lindex $entry 0]]
  }

  # Stitch the chain again from the old first flop's scan input
  set out_sink [scan_out_sink $block $chain [lindex $order end]]
  lassign [scan_source [[lindex $order 0] findITerm SI]] source first_sink
  set previous_net [$first_sink getNet]
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous_net} {
      $si disconnect
      $si connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
  }
  if {[$out_sink getNet] ne $previous_net && [string match *dbBTerm* $out_sink]} {
    # Move the port alone, and its name with it, so that no net keeps the
    # name of a port that it no longer drives
    set logic_net [$out_sink getNet]
    $out_sink disconnect
    $logic_net rename "scan_chain${chain}_logic"
    $previous_net rename [$out_sink getName]
    $out_sink connect $previous_net
  } elseif {[$out_sink getNet] ne $previous_net} {
    $out_sink disconnect
    $out_sink connect $previous_net
  }
  set before [leaf_changes $order]
  set after [leaf_changes $new_order]
  incr links_before $before
  incr links_after $after
  puts [format "Scan chain %d: %d flops on %d leaves, links between leaves %d before and %d after" \
    $chain [llength $new_order] [llength $leaves] $before $after]
}
puts "Buffers left without a load and removed: [remove_unloaded_buffers [lsort -unique $scan_buffers]]"

# Check that every flop still drives the logic it drove
foreach inst $flops {
  if {[logic_loads $inst] ne [dict get $loads_before $inst]} {
    error "the scan reorder changed the logic that [$inst getName] drives"
  }
}
puts "Logic loads of [llength $flops] scan flops unchanged by the reorder"
puts "Scan links between leaves: $links_before before, $links_after after"
