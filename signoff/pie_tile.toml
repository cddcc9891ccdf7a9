include = "signoff/pie_tile.limits.toml"
design = "designs/pie_tile.json"

# -D tile_build points the run at another build of the tile, such as a
# baseline's
[vars]
tile_build = "build/pie_tile"

# The layout tool's database is its own, so the open tools read the DEF
[files]
synth = "$tile_build/synth.v"
def = "$tile_build/final.def"
gds = "$tile_build/views/pie_tile.gds"

# Planted faults of the data enables: each must fail the bench through its
# assertion
[[fault]]
name = "operands_without_candidate"
build = "sed -i -f tests/cases/enables/operands_without_candidate.sed rtl/pie_pair_test.sv"
fails = "bench"

[[fault]]
name = "group_gate_first_result"
build = "sed -i -f tests/cases/enables/group_gate_first_result.sed rtl/pie_window.sv"
fails = "bench"

# The top's bench tests the tile where it stands, with the SRAMs' model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pie_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_tile.shift.sdc"]

# Port budgets as shares of each mode's period: the reset fans out to every
# control register, so each side takes half; every other port has a register
# at its pin on both sides and leaves 30% to the tile.
[[timing.port]]
name = "rst_n"
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 31

# Scan is stitched in layout: the chains take the scan_in ports and drive
# scan_out, which the RTL ties low, and every flop's SI and SE. Functional
# mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# Unread inputs. The tile's reset is synchronous from the top and it has no
# synchronizer to bypass, so test_mode reaches nothing inside; the port stays
# for the pin order that all eight tiles share (Oolong-PIE Interface, section
# 7). Broadcast bits 120:109 are reserved in an atom record and unused by
# both control words, and leg-word bits 97:96 are zero in both kinds of word
# (Oolong-PIE Block Specification, sections 2.1 and 2.3).
[[allow]]
what = "unread_input"
names = ["test_mode",
         "broadcast_data[109]", "broadcast_data[110]", "broadcast_data[111]", "broadcast_data[112]",
         "broadcast_data[113]", "broadcast_data[114]", "broadcast_data[115]", "broadcast_data[116]",
         "broadcast_data[117]", "broadcast_data[118]", "broadcast_data[119]", "broadcast_data[120]",
         "xbar_in_data[96]", "xbar_in_data[97]"]
reason = "no load by design: a test control the tile does not need, reserved broadcast bits and zero leg-word bits"

# ----------------------------------------------------------------------------
# Power goal of release 1.2
# ----------------------------------------------------------------------------
# Release 1.1's tile drew 25.13 mW over the workload's stream (its own layout
# measured with this bench and window), so 1.2 draws at most 90% of it.
[[goal]]
figure = "power_mw"
max = 22.61

