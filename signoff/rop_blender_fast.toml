# Tile blender sign-off configuration, 1.2 GHz speed grade
include = ["signoff/rop_blender_fast.limits.toml", "signoff/rop_blender_design.toml"]
design = "design.json"

[files]
synth = "build/flow-fast/synth/rop_blender.v"
def = "build/flow-fast/final/rop_blender.def"
gds = "build/flow-fast/final/rop_blender.gds"

# Modes
# The functional constraints take core_clk's period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["flow/constraints/rop_blender_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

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
input_ns = [0.0, 0.3332]
output_ns = [0.0, 0.3332]

# Power at TT on the sustained workload
# The workload runs core_clk at the grade's period, which the bench takes as a plus argument.
[power]
workload = "test=workload +period_ns=0.833"
