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

[[crossing]]
scheme = "synchroniser"
from = ["registers.request", "configuration.acknowledge", "tile_streams.load_last_error"]
reason = "commit requests and acknowledges and the sticky load error, each through sync_2ff (Tile blender specification, Configuration and clock crossing)"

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
