# Tile blender sign-off settings of every level
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["registers.request", "configuration.acknowledge", "tile_streams.load_last_error", "idle_status"]
reason = "commit requests and acknowledges, the load error and the idle status, each from one flop through sync_2ff (Tile blender specification, Configuration and clock crossing)"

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
