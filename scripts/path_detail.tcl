# Setup path details

# Return the rising clock arrival at the clock pin of a pin's cell, early (min) or late (max), in ps
# A port has no clock pin and reads "port".
proc cell_clock_arrival {pin side} {
  if {[get_property $pin is_port]} {
    return port
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock] || [get_property $other is_clock]} {
      return [format %.1f [get_property $other arrival_${side}_rise]]
    }
  }
  return none
}

# Print the worst setup endpoints, one path each, with slack, start, end,
# launch and capture clock arrival and logic levels
# The launch arrival is the late one at the start's clock pin and the capture
# arrival the early one at the end's, each from its own clock edge. Logic
# levels count the cell outputs after the start. The paths are read out
# before any arrival is asked for, because that query can free them.
proc report_worst_setup {count} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    lappend rows [list [format %.1f [get_property $path slack]] [get_property $path startpoint] \
      [get_property $path endpoint] $levels]
  }
  puts [format "%9s %9s %10s %6s  %s" "slack ps" "launch ps" "capture ps" "levels" "start -> end"]
  foreach row $rows {
    lassign $row slack start end levels
    puts [format "%9s %9s %10s %6s  %s -> %s" $slack [cell_clock_arrival $start max] [cell_clock_arrival $end min] \
      $levels [get_full_name $start] [get_full_name $end]]
  }
}
