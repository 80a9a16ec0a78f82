# Gienah-EFC limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 32,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

# functional clocks, uncertainty [hold, setup] with setup at 3% of the period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 15.151
uncertainty_ns = [0.05, 0.455]

[[timing.clock]]
name = ["clk_dl"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift at 20 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# event lanes
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]

# time code and frame strobe
[[timing.port]]
name = ["tc_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# downlink
[[timing.port]]
name = ["dl_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# test ports in functional mode, half of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift, 40% of the shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# a full 1,024-event frame drains in under 1,100 core cycles
[[goal]]
figure = "bench_drain_cycles"
max = 1099

# outline fixed at RTL freeze from 52% utilization: die 1,668.48 x 2,313.36 um
[[goal]]
figure = "die_area_um2"
max = 3860000
