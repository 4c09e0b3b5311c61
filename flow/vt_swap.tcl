# Vt swaps on a routed level

# The twin of a master in another Vt, or NULL
proc twin_master {master from to} {
  if {![regsub "_${from}\$" [$master getName] "_${to}" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

# The input pins over the slew target, with the worst slew of each
proc slew_misses {} {
  global slew_target
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_target} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# Swap a cell to a twin, and keep the swap only if the check passes
# The check is a script that returns 1 to keep the swap. Spare cells are
# never swapped.
proc try_swap {inst twin reason check} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  set keep [uplevel 1 $check]
  if {!$keep} {
    $inst swapMaster $master
  }
  $inst setDoNotTouch $kept
  if {$keep} {
    lappend ::swaps [list [$inst getName] [$master getName] [$twin getName] $reason]
    puts "Swapped [$inst getName] from [$master getName] to [$twin getName]: $reason"
  }
  return $keep
}
