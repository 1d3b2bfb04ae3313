# Tile blender sign-off configuration, compact outline
include = ["signoff/rop_blender_compact.limits.toml", "signoff/rop_blender_design.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/rop_blender.v"
def = "build/flow-compact/final/rop_blender.def"
gds = "build/flow-compact/final/rop_blender.gds"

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

# Power at TT on the sustained workload
# Release 1.1 gates the bank clocks and the write history for power. The figure holds the limits'
# 3 mW per bank, and the banks' part rests on their typical-only view, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 62.0
