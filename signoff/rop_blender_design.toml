# Tile blender sign-off settings of both outlines
design = "design.json"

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

[[crossing]]
scheme = "synchroniser"
from = ["registers.request", "configuration.acknowledge", "tile_streams.load_last_error", "idle_status"]
reason = "commit requests and acknowledges, the sticky load error and the idle status, each from one flop through sync_2ff (Tile blender specification, Configuration and clock crossing)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset ports drive the internal resets directly through the bypass of reset_sync, and each synchronizer's first flop still samples its port (Tile blender specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["core_reset_sync.first", "apb_reset_sync.first"]
modes = ["func"]
reason = "each reset port enters reset_sync, which synchronizes assertion and release; test_mode bypasses it only in shift mode (Tile blender specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["registers.g_shadow_target[*].set0_target", "registers.set0_constant", "registers.g_shadow_target[*].set1_target", "registers.set1_constant", "registers.g_shadow_target[*].clear_color"]
to = ["configuration.active_set0", "configuration.active_set1", "configuration.active_clear"]
reason = "the shadow registers hold while their request is high, and the core copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["configuration.snapshot"]
to = ["registers.apb_prdata"]
reason = "the snapshot changes only while its acknowledge is low, and APB reads it only once the synchronized acknowledge has cleared the pending bit"

[[allow]]
what = "unread_input"
names = ["frag_data[282]", "frag_data[283]", "frag_data[284]", "frag_data[285]", "frag_data[286]", "frag_data[287]"]
reason = "reserved bits of the fragment beat, which the interface says are ignored"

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
