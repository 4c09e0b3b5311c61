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

# scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
