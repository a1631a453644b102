include = "signoff/reproject.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/reproject.v"
def = "build/flow/route/reproject.def"
gds = "build/flow/final/reproject.gds"

[[mode]]
name = "func"
sdc = ["constraints/reproject_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reproject_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
