# Top level limits, from the specification
kind = "block"
kit = "asap7"

# planned size of the spine's own logic: twice the 12,000-cell estimate
cells = 24000

# the top's share of the 3% static drop (each slice holds 1%)
[limits]
ir_drop_pct = 2.0

# top signals to M7, supply mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

# scan shift on the same clock port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# client ports, ingress pipelines adjacent
[[timing.port]]
name = ["client*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# configuration stream, CPU port path farther away
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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

# sustained throughput over the eight clients, requests per 1000 cycles
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1800

# slowest single client under the same workload
[[goal]]
figure = "bench_slowest_client_requests_per_kcycle"
min = 200

# latency with no contention, boundary to boundary
[[goal]]
figure = "bench_idle_remote_latency_cycles"
max = 36

[[goal]]
figure = "bench_idle_local_latency_cycles"
max = 13
