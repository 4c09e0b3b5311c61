# Top level sign-off settings
# Both the release's and the ECO's configuration include these.
patience = 4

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

# the unused bit of the client response, tied low inside each slice
[[crossing]]
scheme = "static"
from = ["u_slice*.client_resp_data"]
to = ["gen_client[*].u_response.out_data", "gen_client[*].u_response.skid_data"]
reason = "bit 12 of the slice's client response is tied to 0 inside the slice, so its timing view has no arc from the clock and the bit looks unclocked here; it never changes"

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

[[coverage.exclude]]
module = "fdb_maint"
text = ["default: begin"]
reason = "fdb_slice raises cfg_valid only for a request flit whose op bit 2 is set, so the op of every flit that reaches this case is 4 to 7 and the four named items take it; no input reaches the default"

[[coverage.exclude]]
module = "fdb_maint"
text = ["answer_status <= flit_op[2] ? 2'd0 : STATUS_ERROR;"]
reason = "answer_now includes cfg_valid, which fdb_slice raises only for a flit whose op bit 2 is set, so flit_op[2] is 1 whenever this line runs and no input reaches the error arm"
