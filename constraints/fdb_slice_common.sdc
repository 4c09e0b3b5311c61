# Slice constraints for both modes

set_units -time ps -capacitance fF
source constraints/fdb_slice_budget.tcl

# Clock
if {$slice_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period $slice_budget_period
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable
# In func, scan_enable is held at 0, so that func times only functional
# paths. In shift it is timed as every other input, with the mode's port
# budget, to the scan-enable pins of the scan flops and the test enables of
# the clock gates, which bounds its change between shift and capture. The
# placement flow sets scan_enable_free and leaves it open in func, so that
# repair also fixes hold on the shift paths.
if {[info exists scan_enable_free] && $scan_enable_free} {
  # Skip setup from scan_enable while the flow leaves it open, because it
  # changes only around a shift at 10 ns and func holds it at 0
  set_false_path -setup -from [get_ports scan_enable]
} elseif {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}

# Drivers and loads
# Timing views for the top are written without a driving cell, because the
# view would otherwise count the driver into every arc.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_corner slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set budget_corner fast
}
foreach {port direction slow_max slow_min fast_max fast_min} $slice_port_budget {
  if {$slice_mode eq "shift"} {
    set delay_max $slice_shift_port_delay
    set delay_min 0
  } elseif {$budget_corner eq "fast"} {
    set delay_max $fast_max
    set delay_min $fast_min
  } else {
    set delay_max $slow_max
    set delay_min $slow_min
  }
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $delay_max [get_ports $port]
    set_input_delay {*}$outside -min $delay_min [get_ports $port]
  } else {
    set_output_delay {*}$outside -max $delay_max [get_ports $port]
    set_output_delay {*}$outside -min $delay_min [get_ports $port]
  }
}
