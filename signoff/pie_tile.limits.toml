# Oolong-PIE tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% per rail; the top has 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Power of the stream of the reference workload, from the first to the
# last accepted atom, as the workload run prints them
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 58% utilization at floorplan of the frozen tile
# netlist on a 1.5:1 tall rectangle (119.664 x 179.280 um)
[[goal]]
figure = "die_area_um2"
max = 21454
