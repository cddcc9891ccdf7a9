include = "signoff/pie_tile.limits.toml"
design = "designs/pie_tile.json"

[files]
synth = "build/pie_tile/synth.v"
def = "build/pie_tile/place.def"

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
