# Tile blender sign-off configuration
include = ["signoff/rop_blender.limits.toml", "signoff/rop_blender_design.toml"]

[files]
synth = "build/flow/synth/rop_blender.v"
def = "build/flow/final/rop_blender.def"
gds = "build/flow/final/rop_blender.gds"
