kind = "block"
kit = "ihp-sg13g2"
# Twice the derivative's estimate of about 16,400 cells at synthesis
cells = 33000

[limits]
ir_drop_pct = 3

[power]
mode = "func"
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5

# Core and link clocks, as for the low-power level
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "link_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Front end, south edge
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 3.8]

# Stimulator, notch edges
[[timing.port]]
name = "stim*"
modes = ["func"]
input_ns = [0.0, 3.0]

# Compression block and downlink, west edge
[[timing.port]]
name = "corrected*"
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [0.0, 25.0]

# Test access
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# Throughput, latency and DAC deadline from the workload
[[goal]]
figure = "bench_frame_cycles"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 7

[[goal]]
figure = "bench_dac_return_ns"
max = 6000

# Outline of the one-macro derivative: an L sized for 53% utilization over
# its core around the stimulator's unchanged notch of 1,749.6 x 1,039.5 um,
# about 5.44 to 5.50 mm2 of bounding box with 1.44 mm2 of macros and 0.44 to
# 0.47 mm2 of projected cells. The ceiling leaves about 12% more cell area
# and excludes the four-lane outline (5,720,636 um2).
[[goal]]
figure = "die_area_um2"
max = 5600000

# Power on the workload, as for the low-power level
[[goal]]
figure = "power_mw"
max = 2.5
