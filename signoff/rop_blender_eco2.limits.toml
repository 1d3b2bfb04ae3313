# Tile blender, metal-only ECO 2: the specification's limits, the same as the block's

kind = "block"
kit = "asap7"
cells = 100000                     # twice the estimate of 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0      # each tile-memory bank at full activity

# Functional mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "frag_*"                    # rasterizer abuts the west edge
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ld_*"                      # writeback unit across a channel
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift mode

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # 200 MHz on both clock pins
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]              # tester budget: 40% of the shift period
output_ns = [0.0, 2.0]

# Drivers and loads in every mode

[[timing.port]]
name = "ld_*"                      # wires across the channel
load_ff = 10.0

[[timing.port]]
name = "fl_*"
load_ff = 10.0

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained workload

[[goal]]
figure = "bench_lane_busy_pct"     # FIGURE lane_busy_pct from the workload run
min = 80.0

# Eight 256x64 tile-memory banks

[[goal]]
figure = "macro_area_um2"
min = 5617.0
max = 5619.0

# Outline fixed at RTL freeze: 54% utilization, height to width 1.2 to 1

[[goal]]
figure = "die_area_um2"            # 144.288 x 172.800 um
min = 24932.0
max = 24934.0
