# Slice port budgets

# Inside the slice a port path gets 35% of the 941 ps period (329 ps), and the
# top gets the other 612 ps, at the mean clock arrival of the slice registers.
# Minimum delays are 0, so the top's own clock-to-output and wire delay are
# the hold margin at every slice port. Times are in ps.
set slice_budget_period 941

# Clock latency from the top clock port to the slice clock pin, slow corner.
# All eight slice pins must arrive within slice_clock_pin_match of each other.
set slice_clock_pin_latency 300
set slice_clock_pin_match 10

# Shift mode gives every port this delay on the 10 ns period
set slice_shift_port_delay 2500

# Port budgets, func mode
# port                  direction  slow max  slow min  fast max  fast min
set slice_port_budget {
  rst_n                 input      612       0         612       0
  slice_id              input      612       0         612       0
  client_req_valid      input      612       0         612       0
  client_req_ready      output     612       0         612       0
  client_req_data       input      612       0         612       0
  client_resp_valid     output     612       0         612       0
  client_resp_ready     input      612       0         612       0
  client_resp_data      output     612       0         612       0
  reqring_in_flit       input      612       0         612       0
  reqring_in_valid      input      612       0         612       0
  reqring_in_reserve    input      612       0         612       0
  reqring_in_credit     output     612       0         612       0
  reqring_out_flit      output     612       0         612       0
  reqring_out_valid     output     612       0         612       0
  reqring_out_reserve   output     612       0         612       0
  reqring_out_credit    input      612       0         612       0
  respring_in_flit      input      612       0         612       0
  respring_in_valid     input      612       0         612       0
  respring_in_reserve   input      612       0         612       0
  respring_in_credit    output     612       0         612       0
  respring_out_flit     output     612       0         612       0
  respring_out_valid    output     612       0         612       0
  respring_out_reserve  output     612       0         612       0
  respring_out_credit   input      612       0         612       0
  scan_enable           input      612       0         612       0
  scan_in               input      612       0         612       0
  scan_out              output     612       0         612       0
}
