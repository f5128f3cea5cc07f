# Top level of the jet-veto matcher: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 15,000 cells; this is a ceiling at twice that
cells = 30000

# Crossings between clk and pclk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cluster lanes and crossing marker
[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.40]

# Object lanes
[[timing.port]]
name = "ob_*"
modes = ["func"]
input_ns = [0.0, 0.50]

# Result lane
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The 3% static drop per rail is shared: 2% in the top, 1% inside a tile
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Latency from a crossing's first cycle to its last result word
[[goal]]
figure = "bench_latency_cycles"
max = 80

# Sustained throughput: a crossing every 25 cycles, each one correct
[[goal]]
figure = "bench_crossing_interval_cycles"
max = 25

# Outline at RTL freeze: the 4 x 4 array of tiles at 60% with channels of at most 12 um,
# over the band, gives about 342 x 374 um
[[goal]]
figure = "die_area_um2"
max = 128200
