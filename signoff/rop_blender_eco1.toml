# Tile blender sign-off configuration, functional ECO 1
include = ["signoff/rop_blender_eco1.limits.toml", "signoff/rop_blender_design.toml"]

# Design and bench sources
# The ECO's RTL, model, bench and cases are the block's with the patches of eco/eco1 applied, in the
# copy that make builds. The block's own sources still describe release 1.3, in which code 14 is ZERO.
design = "build/eco1/src/design.json"

[files]
synth = "build/flow-eco1/synth/rop_blender.v"
def = "build/flow-eco1/final/rop_blender.def"
gds = "build/flow-eco1/final/rop_blender.gds"

# Frozen layout
# The ECO starts from the block's routed database of release 1.3, as its final DEF gives it, and keeps
# what chip integration already holds of the block.
[frozen]
start = "build/flow/final/rop_blender.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Modes
# The functional constraints take core_clk's period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["flow/constraints/rop_blender_func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/rop_blender_shift.sdc"]

# Scan ports in functional mode
# The limits budget the scan ports in shift mode only. In functional mode scan_en is low, but the last
# flop of each chain still drives its scan_out and scan_in still meets a scan pin, so the ports keep
# 40% of their chain's clock period, the share that the tester has in shift mode.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]

# Power at TT on the sustained workload, as for the block
[[goal]]
figure = "power_mw"
max = 62.0

# Size of the edit
# The plan estimates about 340 new cells. The timing ECO keeps every start cell, so nothing of the
# block is removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 680

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
