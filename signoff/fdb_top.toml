# Top level sign-off
include = "signoff/fdb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fdb_top/synth/fdb_top.v"
odb = "build/fdb_top/final/fdb_top.odb"
gds = "build/fdb_top/final/fdb_top.gds"

# functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/fdb_top_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/fdb_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the slice partition, hardened once and placed eight times
[[macro]]
name = "fdb_slice"
lef = "build/fdb_slice/views/fdb_slice.lef"
gds = "build/fdb_slice/final/fdb_slice.gds"
lib = { slow = "build/fdb_slice/views/fdb_slice_slow.lib", fast = "build/fdb_slice/views/fdb_slice_fast.lib", typical = "build/fdb_slice/views/fdb_slice_typical.lib" }
report = "build/signoff/fdb_slice/report.json"

# scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
