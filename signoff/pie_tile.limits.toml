# Oolong-PIE tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% per rail; the top has 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
