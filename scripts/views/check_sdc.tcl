# Read-back check of a hand-off SDC

set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set design $::env(CHECK_DESIGN)
set problems {}

# Scan the text
# A hand-off SDC must stand alone, so it may not source a file, call the
# sign-off procedures or keep a reference pin.
set handle [open $sdc r]
set number 0
set delays 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {(^|[\s\[;])(source|include|at_mean_arrival|mean_clock_arrival)(\s|$)|-reference_pin} $line]} {
    lappend problems "line $number is not plain: $line"
  }
  if {[regexp {^set_(input|output)_delay (\S+)} $line -> direction value]} {
    incr delays
    if {![string is double -strict $value]} {
      lappend problems "line $number has no numeric delay: $line"
    }
  }
}
close $handle
puts "check_sdc: $number lines and $delays port delays scanned in $sdc"

# Link the netlist
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $design
puts "check_sdc: linked $design from $netlist"

# Read the SDC in the fresh session
# Every warning or error counts, and a name that matches nothing is one.
# Standalone sta and openroad tag their messages differently.
with_output_to_variable messages {
  set ::read_failed [catch {read_sdc $::sdc} ::read_error]
}
puts -nonewline $messages
if {$read_failed} {
  lappend problems "read_sdc stopped: $read_error"
}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]|^(Warning|Error)( \d+)?: } $line]} {
    lappend problems "read_sdc: $line"
  }
}

# Give the verdict
if {[llength $problems]} {
  foreach problem $problems {
    puts "check_sdc: FAIL $problem"
  }
  puts "check_sdc: FAIL $sdc ([llength $problems] problems)"
  exit 1
}
puts "check_sdc: PASS $sdc reads back on $design with nothing unmatched"
