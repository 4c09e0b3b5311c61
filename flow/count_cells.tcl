# Cell count at synthesis
source $::env(FLOW_DIR)/common.tcl

# Link the netlist
read_physical_libraries
read_libraries
read_verilog $stage_dir/synth/$design.v
link_design $design

# Count cells, flops and area
set cells 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match ICG* [$master getName]]} {
    incr clock_gates
  } elseif {[$master isSequential]} {
    incr flops
  }
}

# Write the count
set report [open $stage_dir/synth_cells.txt w]
puts $report "design $design"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "clock_gates $clock_gates"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macros $macros"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report
puts "Synthesis of $design: $cells cells ($flops flops, $clock_gates clock gates), [format %.1f $cell_area] um2, $macros macros"
