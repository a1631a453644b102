include = "signoff/reproject.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/reproject.v"
def = "$flow/final/reproject.def"
gds = "$flow/final/reproject.gds"

[[mode]]
name = "func"
sdc = ["constraints/reproject_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reproject_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into chains after global placement; scan_en is 0 in functional operation"
