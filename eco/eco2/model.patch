--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -58,6 +58,11 @@
 # Commit groups, in COMMIT bit order
 GROUP_SET0, GROUP_SET1, GROUP_CLEAR, GROUP_SNAPSHOT = range(4)
 
+# ID fields
+ID_LANES = 0
+ID_REVISION = 4
+REVISION = 1
+
 # Status bits
 STATUS_IDLE = 0
 STATUS_PENDING = 1
@@ -394,7 +399,11 @@
 
 
 class RopModel:
-    """Transaction-level model of the block: beats in acceptance order."""
+    """Transaction-level model of the block: beats in acceptance order.
+
+    The model does not time the pipeline. It leaves idle when it accepts a beat, and is idle again
+    when the caller has seen the block drain and calls wait_idle().
+    """
 
     def __init__(self, lanes=4):
         if lanes not in LANES_RANGE:
@@ -419,11 +428,24 @@
         self.stall_cycles = 0
         self.busy_cycles = 0
         self.load_last_error = 0
+        self.idle = True
         self.tile.invalidate()
 
     def apb_reset(self):
         self.pending = [False] * 4
 
+    # Batches
+
+    def wait_idle(self):
+        """The block has finished every accepted beat, and STATUS reads IDLE."""
+        self.idle = True
+
+    def _accept(self):
+        """Leave idle for a new beat, which starts a batch and clears LOAD_LAST_ERROR."""
+        if self.idle:
+            self.load_last_error = 0
+            self.idle = False
+
     # APB access
 
     def _decode(self, address):
@@ -451,7 +473,7 @@
         return None
 
     def status(self):
-        value = 1 << STATUS_IDLE
+        value = int(self.idle) << STATUS_IDLE
         for group in range(4):
             value |= self.pending[group] << (STATUS_PENDING + group)
         value |= self.load_last_error << STATUS_LOAD_LAST_ERROR
@@ -464,7 +486,7 @@
             return 0, 1
         kind = register[0]
         if kind == "id":
-            return self.lanes, 0
+            return self.lanes << ID_LANES | REVISION << ID_REVISION, 0
         if kind == "status":
             return self.status(), 0
         if kind == "commit":
@@ -535,6 +557,7 @@
     # Beats
 
     def blend(self, fragment):
+        self._accept()
         self.fragments += 1
         state = self.active_state[fragment.state_set]
         constant = self.active_constant[fragment.state_set]
@@ -552,6 +575,7 @@
 
     def load(self, target_mask, stream):
         """Take 128 beats of (data, tlast) per selected target from an iterator."""
+        self._accept()
         stream = iter(stream)
         for t in range(TARGETS):
             if not target_mask >> t & 1:
@@ -564,6 +588,7 @@
                     self.tile.write_pixel(t, x, y, data >> (32 * index))
 
     def clear(self, target_mask):
+        self._accept()
         for t in range(TARGETS):
             if target_mask >> t & 1:
                 for y in range(TILE_HEIGHT):
@@ -572,6 +597,7 @@
 
     def flush(self, target_mask):
         """Flush beats as a list of (data, tlast). An undefined pixel raises."""
+        self._accept()
         beats = []
         for t in range(TARGETS):
             if not target_mask >> t & 1:
--- a/tests/model/test_rop_model.py
+++ b/tests/model/test_rop_model.py
@@ -414,7 +414,7 @@
     lambda count: False,
     lambda count: count in (1, 128),
 ])
-def test_load_tlast_mismatch_is_sticky_and_count_wins(rule):
+def test_load_tlast_mismatch_holds_for_the_batch_and_count_wins(rule):
     model = m.RopModel()
     bad = load_stream(5, 1, rule)
     model.load(0x01, bad)
@@ -467,11 +467,116 @@
         model.flush(0x01)
 
 
+# Load error per batch
+
+STATUS_IDLE_BIT = 1 << m.STATUS_IDLE
+STATUS_ERROR_BIT = 1 << m.STATUS_LOAD_LAST_ERROR
+
+
+def bad_last(count):
+    return count != m.BEATS_PER_TARGET
+
+
+def status_at_idle(model):
+    model.wait_idle()
+    value, error = model.apb_read(m.REG_STATUS)
+    assert error == 0
+    assert value & STATUS_IDLE_BIT
+    return value & STATUS_ERROR_BIT
+
+
+def test_bad_load_then_good_load_in_one_batch():
+    model = m.RopModel()
+    model.load(0x0F, load_stream(10, 4, bad_last))
+    model.load(0xF0, load_stream(11, 4))
+    status = model.apb_read(m.REG_STATUS)[0]
+    assert status & (STATUS_IDLE_BIT | STATUS_ERROR_BIT) == STATUS_ERROR_BIT
+    assert status_at_idle(model)
+
+
+def test_each_batch_reports_its_own_loads():
+    model = m.RopModel()
+    model.load(0x01, load_stream(12, 1, bad_last))
+    model.load(0x02, load_stream(13, 1))
+    assert status_at_idle(model)
+    assert status_at_idle(model)
+    model.load(0x01, load_stream(14, 1))
+    model.load(0x02, load_stream(15, 1, bad_last))
+    assert status_at_idle(model)
+    model.load(0x03, load_stream(16, 2))
+    assert not status_at_idle(model)
+
+
+def test_bad_second_target_of_a_load():
+    model = m.RopModel()
+    model.load(0x41, load_stream(17, 1) + load_stream(18, 1, lambda count: False))
+    assert status_at_idle(model)
+    assert model.tile.read_pixel(6, 31, 15) is not None
+
+
+def test_load_behind_a_blend():
+    model = cleared_model()
+    model.wait_idle()
+    model.blend(full_fragment(quad_x=3, quad_y=2))
+    model.load(0x80, load_stream(19, 1, bad_last))
+    assert status_at_idle(model)
+    model.blend(full_fragment(quad_x=3, quad_y=2))
+    model.load(0x80, load_stream(20, 1))
+    assert not status_at_idle(model)
+
+
+@pytest.mark.parametrize("command", ["load", "clear", "flush", "blend"])
+def test_empty_command_starts_a_new_batch(command):
+    model = cleared_model()
+    model.load(0x01, load_stream(21, 1, bad_last))
+    assert status_at_idle(model)
+    if command == "blend":
+        model.blend(full_fragment(target_mask=0))
+    elif command == "load":
+        model.load(0, iter(()))
+    else:
+        getattr(model, command)(0)
+    assert not status_at_idle(model)
+    assert model.operations == 0
+
+
+def test_resets_during_a_bad_load():
+    model = m.RopModel()
+    model.load(0x01, load_stream(22, 1, bad_last))
+    model.apb_reset()
+    assert status_at_idle(model)
+    model.load(0x01, load_stream(23, 1, bad_last))
+    model.core_reset()
+    assert model.apb_read(m.REG_STATUS)[0] == STATUS_IDLE_BIT
+
+
+def test_status_reads_busy_until_the_batch_drains():
+    model = cleared_model()
+    assert model.apb_read(m.REG_STATUS)[0] & STATUS_IDLE_BIT == 0
+    model.wait_idle()
+    assert model.apb_read(m.REG_STATUS)[0] == STATUS_IDLE_BIT
+
+
+# Identification
+
+@pytest.mark.parametrize("lanes", range(3, 7))
+def test_id_reads_lanes_and_revision(lanes):
+    model = m.RopModel(lanes)
+    expected = lanes << m.ID_LANES | m.REVISION << m.ID_REVISION
+    assert m.REVISION == 1
+    assert model.apb_read(m.REG_ID) == (expected, 0)
+    for address in (m.REG_ID + 1, m.REG_ID + 2, m.REG_ID + 3):
+        assert model.apb_read(address) == (0, 1)
+        assert model.apb_write(address, 0xFFFFFFFF) == 1
+    assert model.apb_write(m.REG_ID, 0xFFFFFFFF) == 1
+    assert model.apb_read(m.REG_ID) == (expected, 0)
+
+
 # Registers and commits
 
 def test_register_access_rules():
     model = m.RopModel(5)
-    assert model.apb_read(m.REG_ID) == (5, 0)
+    assert model.apb_read(m.REG_ID) == (0x15, 0)
     assert model.apb_read(m.REG_STATUS) == (1, 0)
     assert model.apb_read(m.REG_COMMIT) == (0, 0)
     for address in (0x002, 0x00C, 0x124, 0x164, 0x220, 0x310, 0xFFC):
