# Register clock latency

# Return the count, mean, least and greatest late rising arrival at the
# registers' clock pins in ps, SRAMs left out
proc register_latency {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no clock arrival ($arrival)"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] < 1000} {
    error "only [llength $arrivals] register clock pins found"
  }
  return [dict create registers [llength $arrivals] \
    mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
    min_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]] max_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
}
