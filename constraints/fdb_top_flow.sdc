# Top timing for the repair stages of the flow, mode func
# The repair after the clock tree and the repair at global route read the
# functional constraints with slew and hold guard bands against their
# parasitic estimates, which the first routed top (run 15) measured against
# its extracted route, and with the setup guard bands for flat timing that
# the timing trim reads too. Sign-off, the timing ECO and the hand-off read
# the functional constraints alone.
source constraints/fdb_top_func.sdc

# Slew guard band
# Nets driven across the spine by small inverters read up to 0.47 ns of
# slew extracted (0.58 ns on a tie net) where the estimates had passed
# them under the libraries' 320 ps. With repair holding every net to
# 240 ps, 16 pins still read up to 0.380 ns extracted (run 19), so it holds
# them to 200 ps.
set_max_transition 200 [current_design]

# Hold guard band on the inputs into late top registers
# The top's own scan inputs and the configuration inputs reach registers
# that are clocked up to 90 ps after the mean arrival, to match the slices.
# On the 1.1 top (run 30), the fast-corner hold slack from these ports read
# 9 to 22 ps less extracted than at the global route's estimate (23.6 and
# 28.5 ps on scan_in[34] and scan_in[35]), where elsewhere it read about
# 3 ps less. The repair's 10 ps margin at global route and a guard of 20 ps
# cover that; run 31 kept at least 9.9 ps from these ports extracted.
# The 40 ps that stood here came from the placement estimates of run 15;
# it was met with delay cells that are four times slower at SS than at FF,
# and cost the configuration inputs their setup in flat timing.
set_input_delay {*}$outside -min -20 \
  [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] cfg_in_valid cfg_in_first cfg_in_last cfg_in_data*}]

# Setup guard bands for flat timing, shared with the timing trim
# The hold repair keeps the setup slack that it sees, so it adds no delay
# on these inputs that flat timing would miss.
source constraints/fdb_top_setup_guard.sdc

# Hold guard band on the scan inputs of the slices
# The scan inputs of the slices run from the die's edges to their port
# buffers and on to the slices' pins. One of them (scan_in[27] into slice
# 6) read 6.5 ps less hold extracted than estimated (run 19, -0.5 ps at
# FF), so the repair holds them to 10 ps more than sign-off; the top's own
# scan inputs keep the guard above.
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
