# Slice partition sign-off
include = "signoff/fdb_slice.limits.toml"
design = "designs/fdb_slice.json"

[files]
synth = "build/fdb_slice/synth/fdb_slice.v"
odb = "build/fdb_slice/final/fdb_slice.odb"
gds = "build/fdb_slice/final/fdb_slice.gds"

# functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/fdb_slice_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/fdb_slice_shift.sdc"]

# slice port budgets: 35% of the period inside the slice, the rest to the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

# the unused bit of the client response is 0 by the interface
[[allow]]
what = "constant_output"
names = ["client_resp_data[12]"]
reason = "bit 12 of the client response is specified as 0 and carries no field"

# scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# the slice alone, with its ring links held back and flooded until both receive buffers fill
[[extra_bench]]
top = "fdb_slice_ring_tb"
files = ["tb/fdb_ref_model.sv", "tests/fdb_slice_ring_tb.sv"]
plusargs = ["+test=respring_fill +slice=3", "+test=reqring_fill +slice=6", "+test=respring_fill +slice=0 +seed=2"]

[[coverage.exclude]]
module = "fdb_maint"
text = ["default: begin"]
reason = "fdb_slice raises cfg_valid only for a request flit whose op bit 2 is set, so the op of every flit that reaches this case is 4 to 7 and the four named items take it; no input reaches the default"

[[coverage.exclude]]
module = "fdb_maint"
text = ["answer_status <= flit_op[2] ? 2'd0 : STATUS_ERROR;"]
reason = "answer_now includes cfg_valid, which fdb_slice raises only for a flit whose op bit 2 is set, so flit_op[2] is 1 whenever this line runs and no input reaches the error arm"
