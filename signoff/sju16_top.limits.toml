# Join unit top with 16 tiles: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 30,000 cells
cells = 60000

# Static drop: 2% of the 3% budget a rail, the rest in the tiles
[limits]
ir_drop_pct = 2.0

# Signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface, ready and return signals included
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan ports: 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads on every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput: two elements per tile and cycle
[[goal]]
figure = "bench_elements_per_tile_cycle"
min = 1.9

# Sixteen tiles: 32 elements per cycle in at two per tile
[[goal]]
figure = "block_elements_per_cycle"
value = "bench_elements_per_tile_cycle * 16"
min = 30.4

# Outline fixed for the 16-tile block: 461.808 x 329.400 um (1.40:1)
[[goal]]
figure = "die_area_um2"
max = 152120.0
