# Kalix-MFE release 1.7, release 1.6 at lower power in 1.6's site, one flat level in ASAP7
kind = "block"
kit = "asap7"

# planned 52,000 placed cells; ceiling at twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate
[power]
macro_mw = { fakeram7_256x256 = 4.0 }

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# WEST STREAM
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# EAST STREAM
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# AHB-LITE
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# RESETS, synchronous to their own clocks
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 1.25]

# SCAN SHIFT, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY, from the workload run
[[goal]]
figure = "digit_width"
value = "bench_digit_width"
min = 6
max = 12

[[goal]]
figure = "pair_interval_over_640_per_w"
value = "bench_cycles_per_pair - 640.0 / bench_digit_width"
max = 4.0

[[goal]]
figure = "latency_over_640_per_w"
value = "bench_latency_max_cycles - 640.0 / bench_digit_width"
max = 16.0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0.0

# BUFFER DEPTH, pairs held with the east side stalled
[[goal]]
figure = "slots_held"
value = "bench_slots_held"
min = 256
max = 256

# POWER, on the sustained workload at the signed-off period
[[goal]]
figure = "power_mw"
max = 38.5

# OUTLINE, release 1.6's site
# die 165.78 x 248.67 um
[[goal]]
figure = "die_area_um2"
min = 41224.0
max = 41225.0
