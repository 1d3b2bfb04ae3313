--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "rop_blender",
   "files": [
-    "rtl/rop_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/tile_bank.sv",
-    "rtl/frag_in.sv",
-    "rtl/expander.sv",
-    "rtl/bank_scheduler.sv",
-    "rtl/read_xbar.sv",
-    "rtl/write_xbar.sv",
-    "rtl/blend_lane.sv",
-    "rtl/tile_io.sv",
-    "rtl/apb_regs.sv",
-    "rtl/config_sync.sv",
-    "rtl/rop_blender.sv"
+    "build/eco2/src/rtl/rop_pkg.sv",
+    "build/eco2/src/rtl/clock_gate.sv",
+    "build/eco2/src/rtl/sync_2ff.sv",
+    "build/eco2/src/rtl/reset_sync.sv",
+    "build/eco2/src/rtl/tile_bank.sv",
+    "build/eco2/src/rtl/frag_in.sv",
+    "build/eco2/src/rtl/expander.sv",
+    "build/eco2/src/rtl/bank_scheduler.sv",
+    "build/eco2/src/rtl/read_xbar.sv",
+    "build/eco2/src/rtl/write_xbar.sv",
+    "build/eco2/src/rtl/blend_lane.sv",
+    "build/eco2/src/rtl/tile_io.sv",
+    "build/eco2/src/rtl/apb_regs.sv",
+    "build/eco2/src/rtl/config_sync.sv",
+    "build/eco2/src/rtl/rop_blender.sv"
   ],
   "inc": [],
   "clocks": [
@@ -26,15 +26,15 @@
   "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "rop_blender_tb",
-    "files": ["tb/rop_blender_tb.sv"],
-    "inc": ["tb"],
-    "data": ["tests/cases"],
+    "files": ["build/eco2/src/tb/rop_blender_tb.sv"],
+    "inc": ["build/eco2/src/tb"],
+    "data": ["build/eco2/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=registers", "+test=blend_ops", "+test=rates", "+test=hazards", "+test=banks", "+test=commands", "+test=commit", "+test=core_reset", "+test=apb_reset", "+test=latency", "+test=workload", "+test=quad_rate"]
   },
   "spec": "doc/specification.rst",
-  "model": "model/rop_model.py",
+  "model": "build/eco2/src/model/rop_model.py",
   "macros": ["fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/rop_blender_func.sdc"]},
