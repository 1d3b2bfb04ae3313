# Tile blender sign-off configuration, compact outline
include = ["signoff/rop_blender_compact.limits.toml", "signoff/rop_blender_design.toml"]

[files]
synth = "build/flow/synth/rop_blender.v"
def = "build/flow-compact/final/rop_blender.def"
gds = "build/flow-compact/final/rop_blender.gds"
