{
  "top": "rop_blender",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tile_bank.sv",
    "rtl/frag_in.sv",
    "rtl/expander.sv",
    "rtl/bank_scheduler.sv",
    "rtl/read_xbar.sv",
    "rtl/write_xbar.sv",
    "rtl/blend_lane.sv",
    "rtl/tile_io.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/rop_blender.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rop_blender_tb",
    "files": ["tb/rop_blender_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=registers", "+test=blend_ops", "+test=rates", "+test=hazards", "+test=banks", "+test=commands", "+test=commit", "+test=core_reset", "+test=apb_reset", "+test=latency", "+test=workload", "+test=quad_rate"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rop_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/rop_blender_func.sdc"]},
  "goal": {"figure": "bench_lane_busy_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
