include = "signoff/oolong_pie.limits.toml"
design = "design.json"

[files]
synth = "build/oolong_pie/synth.v"
def = "build/oolong_pie/place.def"

[[mode]]
name = "func"
sdc = ["constraints/oolong_pie.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oolong_pie.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "pie_tile"
lef = "build/oolong_pie/views/pie_tile.lef"
lib = { slow = "build/oolong_pie/views/pie_tile_ss.lib", typical = "build/oolong_pie/views/pie_tile_tt.lib", fast = "build/oolong_pie/views/pie_tile_ff.lib" }

# Scan ports carry no functional data; they keep 30% of the period inside.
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
