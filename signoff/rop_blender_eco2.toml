# Tile blender sign-off configuration, metal-only ECO 2
include = ["signoff/rop_blender_eco2.limits.toml", "signoff/rop_blender_design.toml"]

# Design and bench sources
# The ECO's RTL, model, bench and cases are the block's with the patches of eco/eco2 applied, in the
# copy that make builds. The block's own sources stay those of release 1.5.
design = "build/eco2/src/design.json"

[files]
synth = "build/flow-eco2/synth/rop_blender.v"
def = "build/flow-eco2/final/rop_blender.def"
gds = "build/flow-eco2/final/rop_blender.gds"

# Frozen layout
# The ECO starts from the block's final database of release 1.5, after its timing ECO and fill, and
# changes metal and via masks alone. The fix is routed on M1 to M3, so every layer above V2 is held.
[frozen]
start = "build/flow/final/rop_blender.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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

# A metal-only change
# The fix wires spare cells that the base already holds, so no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted
# The edit routes 27 nets whole and adds a branch to 16, and its report names them. A count that
# differs means that the routing session or the splice touched another net.
[[goal]]
figure = "nets_rerouted"
min = 43
max = 43
