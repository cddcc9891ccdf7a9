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
