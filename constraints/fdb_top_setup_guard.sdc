# Setup guard bands on the top's input ports, for flat timing
# Read after the functional constraints by the top's repairs (through
# fdb_top_flow.sdc) and by its timing trim on the extracted route
# (fdb_top_trim.sdc). Sign-off and the hand-off read none of this.
#
# Flat timing counts the input budgets from the mean clock arrival of all
# registers, the slices' included, and the top alone from the mean of its
# own registers. The flat mean was 16.9 ps later at SS in run 30 and
# 16.5 ps later in run 47, where a client input that the top signed off at
# +12.0 ps read -4.5 ps flat. Every input port except the clock therefore
# gets a budget 20 ps longer for setup. scan_enable is held by case analysis
# in func and has no setup path in the flow.
set_input_delay {*}$outside -max [expr {$client_delay + 20}] $client_inputs
set_input_delay {*}$outside -max [expr {$config_delay + 20}] $config_inputs
set_input_delay {*}$outside -max [expr {$other_delay + 20}] $other_inputs

# The slices' scan inputs end at a slice pin, where the top reads the
# slice's timing view. On run 47 the view gave scan_in[1] a setup of
# 30.3 ps at SS, the slice's own timing of the same path 48.7 ps (data
# 200.0 ps, clock 169.8 ps, library setup 18.5 ps), and flat timing about
# 57 ps, so that the path signed off at +27.4 ps at the top read -16.1 ps
# flat: 16.5 ps from the mean and 27 ps from the view. The view read 15 to
# 18 ps under the slice's own timing at client_req_valid and
# reqring_in_valid too. These inputs get 25 ps more. The top's registers
# that feed slice pins kept at least 33 ps flat in run 47, so they get none.
set slice_scan_inputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend slice_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {$other_delay + 45}] $slice_scan_inputs
