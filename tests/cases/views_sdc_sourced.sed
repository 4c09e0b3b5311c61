# Source the budget file and keep one reference pin, as the project's SDC does
/^current_design /a\
source constraints/fdb_slice_budget.tcl
0,/^set_input_delay \(\S*\) -clock \[get_clocks {clk}\] -add_delay -max \[get_ports {\([^}]*\)}\]$/s//set_input_delay 612.0000 -clock [get_clocks {clk}] -add_delay -max -reference_pin [get_pins {u_reqring_station.out_flit[66]$_DFF_P_\/CLK}] [get_ports {\2}]/
