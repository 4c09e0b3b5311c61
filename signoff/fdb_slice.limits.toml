# Slice partition limits, from the specification
kind = "block"
kit = "asap7"

# planned size: twice the 24,000-cell estimate
cells = 48000

# the slice's share of the 3% static drop (the top holds 2%)
[limits]
ir_drop_pct = 1.0

# partitions route and strap on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5

# outline fixed at RTL freeze: 117.396 x 177.120 um, drawn at 53% utilisation
[[goal]]
figure = "die_area_um2"
max = 20793.2
