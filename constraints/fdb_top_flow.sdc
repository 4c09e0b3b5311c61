# Top timing for the repair stages of the flow, mode func
# The repair after the clock tree and the repair at global route read the
# functional constraints with two guard bands against their parasitic
# estimates, which the first routed top (run 15) measured against its
# extracted route. Sign-off, the timing ECO and the hand-off read the
# functional constraints alone.
source constraints/fdb_top_func.sdc

# Slew guard band
# Nets driven across the spine by small inverters read up to 0.47 ns of
# slew extracted (0.58 ns on a tie net) where the estimates had passed
# them under the libraries' 320 ps. Repair holds every net to 240 ps.
set_max_transition 240 [current_design]

# Hold guard band on the inputs into late top registers
# The top's own scan inputs and the configuration inputs reach registers
# that are clocked up to 90 ps after the mean arrival, to match the slices.
# Their hold slack read up to 41 ps less extracted than estimated, so the
# repair holds them to 40 ps more than sign-off.
set_input_delay {*}$outside -min -40 \
  [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] cfg_in_valid cfg_in_first cfg_in_last cfg_in_data*}]
