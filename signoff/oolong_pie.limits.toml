# Oolong-PIE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; each tile has 0.5

[routing]
top_layer = "M7"

# Power of the stream of the reference workload, from the first to the
# last accepted atom, as the workload run prints them
[power]
macro_mw.fakeram_256x128 = 8.0
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "atom_in_*"             # west edge, from the router
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "force_out_*"           # east edge
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "load_*"                # north edge, atom memory load
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "unload_*"              # north edge, force memory unload
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "reg_*"                 # south edge, register port on cfg_clk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_atoms_per_cycle"
min = 0.95

[[goal]]
figure = "bench_interactions_per_cycle"
min = 7.5

# Outline at RTL freeze: two rows of four frozen tiles, 10 um channels and
# a spine one SRAM tall with its two routing bands (about 517.3 x 468.5 um)
[[goal]]
figure = "die_area_um2"
max = 242400
