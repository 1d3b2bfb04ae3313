# Release 1.5's final views of the block, from the clean-checkout build of run rel15-b
# The GDS digest is taken with its dates zeroed by flow/gds_digest.py.
706660cf6a2d05d9f3bff67607807143feb1b83cd838367eaa087797851d0c84  rop_blender.v
2dde62a003c86f98d1efc0fbd5bd9c13c5ebb5f7b48649b7629c7917368767b9  rop_blender.def
f198f25ac8e6ebd6bc67a063272312d1d8560416b9173518a260345a4319c258  rop_blender.gds
