# Tile partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is 25,000 cells a tile; this is a ceiling at twice that
cells = 50000

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The 3% static drop per rail is shared: 1% inside a tile, 2% in the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at RTL freeze: 60% starting utilization gives a 72.900 um square tile
[[goal]]
figure = "die_area_um2"
max = 5315
