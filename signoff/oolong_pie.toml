include = ["signoff/oolong_pie.limits.toml", "signoff/oolong_pie.sources.toml"]
design = "design.json"

# The routed tile publishes its views here; -D tile_views=build/oolong_pie/views
# times the top against the views of the placed tile instead. -D top_build
# points the run at another build of the top, such as a baseline's.
[vars]
tile_views = "build/pie_tile/views"
top_build  = "build/oolong_pie"

# The layout tool's database is its own, so the open tools read the DEF
[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/oolong_pie.gds"

# ----------------------------------------------------------------------------
# Planted faults of the near-pair count
# ----------------------------------------------------------------------------
[[fault]]
name = "near_count_wraps"
build = "sed -i -f tests/cases/near_count/count_wraps.sed rtl/pie_near_counter.sv"
fails = "bench"

[[fault]]
name = "near_count_kept_over_start"
build = "sed -i -f tests/cases/near_count/start_not_clearing.sed rtl/pie_near_counter.sv"
fails = "bench"

# A crossbar whose switch registers never load must fail the bench
[[fault]]
name = "switch_never_loads"
build = "sed -i -f tests/cases/enables/switch_never_loads.sed rtl/pie_crossbar.sv"
fails = "bench"

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------
# The top's own logic, its power less that of the tiles and SRAMs, drew
# 33.78 mW over the workload's stream in release 1.1 (its own layout
# measured with this bench and window), so 1.2 draws at most 90% of it.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 30.40

# The chip is balanced to release 1.1's mean clk arrival at the port
# registers, 515, 401 and 337 ps at SS, TT and FF, within 5 ps.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.510
max = 0.520

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.396
max = 0.406

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.332
max = 0.342

# ----------------------------------------------------------------------------
# Modes, macros and ports
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/oolong_pie.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oolong_pie.shift.sdc"]

# The platform has no layout of the SRAM, so it stays a black box
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "pie_tile"
lef = "$tile_views/pie_tile.lef"
gds = "$tile_views/pie_tile.gds"
lib = { slow = "$tile_views/pie_tile_ss.lib", typical = "$tile_views/pie_tile_tt.lib", fast = "$tile_views/pie_tile_ff.lib" }

# Scan ports carry no functional data; they take 30% of the period outside.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2727]
output_ns = [0.0, 0.2727]

# Shift mode: every port at 100 MHz with 360 ps outside, as the north ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Scan is stitched in layout: the top's chains take scan_in 64 to 71 and
# drive scan_out 64 to 71, which the RTL ties low, and every flop's SI and
# SE. The tile chains pass straight from port to tile pin. Functional mode
# holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings of the register port (Oolong-PIE Interface, section 4)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_request_sync.stage_1"]
reason = "the host's request passes the two flops of the request synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
to = ["u_reg_port.u_acknowledge_sync.stage_1"]
reason = "the acknowledge passes the two flops of its synchronizer into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reset_held"]
to = ["u_reg_port.u_held_sync.stage_1"]
reason = "the flag of a clk reset passes the two flops of its synchronizer into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_ack"]
to = ["u_reg_port.u_ack_return_sync.stage_1"]
reason = "reg_ack passes the two flops of its return synchronizer into clk, where it sets the outcome of an access over a clk reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_held_sync.data_out"]
to = ["u_reg_port.u_taken_return_sync.stage_1"]
reason = "the cfg_clk side's mark of a taken clk reset passes the two flops of its return synchronizer into clk"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
reason = "the host holds them from before reg_req rises until reg_ack; clk registers take them only when the synchronized request performs the access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_read_data.data_out"]
to = ["u_reg_port.reg_rdata"]
reason = "the read word is written in the clk cycle that raises the acknowledge and holds until the next access; reg_rdata takes it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is released through its two-flop synchronizer. In shift mode
# test_mode passes the pins straight on, and only the chains shift.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_1", "u_reset_sync.stage_2"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_1", "u_cfg_reset_sync.stage_2"]
modes = ["func"]
reason = "cfg_rst_n is asserted at any time and released through the cfg_clk reset synchronizer"

# Synthesis writes the test_mode bypass behind the clk synchronizer as a
# mux with its consensus term: (~test_mode | ~rst_n)(test_mode | stage_2)
# (~rst_n | stage_2). With test_mode at 0 its output is stage_2 whatever
# rst_n is, but the third term ties rst_n to every register of the
# synchronized reset in the netlist.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the consensus term of the reset bypass mux, which test_mode at 0 masks; the registers see only the synchronized reset"
