# Top constraints for both modes

set_units -time ps -capacitance fF

# Clock
if {$top_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 941
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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
} elseif {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Sort the ports by interface
set client_inputs {}
set client_outputs {}
set config_inputs {}
set config_outputs {}
set other_inputs {}
set other_outputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match client* $name]} {
    lappend client_inputs $port
  } elseif {[string match cfg_* $name]} {
    lappend config_inputs $port
  } else {
    lappend other_inputs $port
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match client* $name]} {
    lappend client_outputs $port
  } elseif {[string match cfg_* $name]} {
    lappend config_outputs $port
  } else {
    lappend other_outputs $port
  }
}

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$top_mode eq "shift"} {
  set client_delay 2500
  set config_delay 2500
  set other_delay 2500
} else {
  set client_delay 420
  set config_delay 470
  set other_delay 470
}
foreach {ports delay} [list $client_inputs $client_delay $config_inputs $config_delay $other_inputs $other_delay] {
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}
foreach {ports delay} [list $client_outputs $client_delay $config_outputs $config_delay $other_outputs $other_delay] {
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}
