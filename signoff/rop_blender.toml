# Tile blender sign-off configuration
include = "signoff/rop_blender.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rop_blender.v"
def = "build/flow/final/rop_blender.def"
gds = "build/flow/final/rop_blender.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/rop_blender_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rop_blender_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
