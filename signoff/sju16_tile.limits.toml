# Merge tile of the 16-tile block: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 19,000 cells
cells = 38000

# Static drop: 1% of the 3% budget a rail, the rest at the top
[limits]
ir_drop_pct = 1.0

# The tile owns M1 to M5; the top routes over it from M6
[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline fixed for the 16-tile block: 105.408 x 67.500 um, from 62% tile utilization near 1.4:1
[[goal]]
figure = "die_area_um2"
max = 7115.1
