diff -ruN a/tb/rop_blender_model.svh b/tb/rop_blender_model.svh
--- a/tb/rop_blender_model.svh	2026-12-22 01:38:21.300125724 +0000
+++ b/tb/rop_blender_model.svh	2026-12-22 03:49:29.010967732 +0000
@@ -138,6 +138,38 @@
   model_operations = 0;
   model_saturate_operations = 0;
   model_load_error = 1'b0;
+  model_load_error_known = 1'b1;
+  model_idle_seen = 1'b1;
+  model_busy_edge = -1;
+  model_blend_behind_load = 1'b0;
+endfunction
+
+// Clear the load error when a beat is accepted by an idle block. Release 1.5 kept the bit until a core
+// reset. The bench knows that the block is idle once a settled STATUS read has shown IDLE since the last
+// beat. It knows that the block is busy while a LOAD or FLUSH has beats left, at the edge after any beat,
+// and up to the write of a BLEND, which comes nine edges after it enters X1 at the earliest. Between the
+// two a set bit becomes unknown, and no check may read it then.
+static function automatic void model_leave_idle(input longint accept_edge, input int opcode, input bit blend_ops,
+                                                input bit stream_busy, input bit load_busy);
+  if (model_idle_seen) begin
+    model_load_error = 1'b0;
+    model_load_error_known = 1'b1;
+  end else if (!stream_busy && accept_edge > model_busy_edge && model_load_error) begin
+    model_load_error_known = 1'b0;
+  end
+  model_idle_seen = 1'b0;
+
+  // Extend the busy time
+  if (accept_edge + 1 > model_busy_edge) model_busy_edge = accept_edge + 1;
+  if (opcode == OP_LOAD) model_blend_behind_load = 1'b0;
+  if (blend_ops && load_busy) model_blend_behind_load = 1'b1;
+  else if (blend_ops && accept_edge + 9 > model_busy_edge) model_busy_edge = accept_edge + 9;
+endfunction
+
+// Note the last load beat. A BLEND queued right behind the LOAD enters X1 after that edge.
+static function automatic void model_load_end(input longint end_edge);
+  if (model_blend_behind_load && end_edge + 9 > model_busy_edge) model_busy_edge = end_edge + 9;
+  model_blend_behind_load = 1'b0;
 endfunction
 
 static function automatic void model_blend(input logic [287:0] beat);
diff -ruN a/tb/rop_blender_state.svh b/tb/rop_blender_state.svh
--- a/tb/rop_blender_state.svh	2026-12-22 01:38:21.300184103 +0000
+++ b/tb/rop_blender_state.svh	2026-12-22 03:49:24.337402951 +0000
@@ -13,6 +13,10 @@
 longint      model_operations;
 longint      model_saturate_operations;
 bit          model_load_error;
+bit          model_load_error_known;
+bit          model_idle_seen;
+longint      model_busy_edge;
+bit          model_blend_behind_load;
 
 
 // Reference vectors
diff -ruN a/tb/rop_blender_tb.sv b/tb/rop_blender_tb.sv
--- a/tb/rop_blender_tb.sv	2026-12-22 01:38:21.300221443 +0000
+++ b/tb/rop_blender_tb.sv	2026-12-22 03:49:29.011439908 +0000
@@ -25,6 +25,12 @@
   localparam int OP_CLEAR = 2;
   localparam int OP_FLUSH = 3;
 
+  localparam logic [3:0] REVISION = 4'd1;
+
+  // Trust IDLE and LOAD_LAST_ERROR only in a STATUS read that ends this long after the last beat or reset.
+  // Both lag the core by up to three apb_clk cycles, and the access itself takes two.
+  localparam real STATUS_SETTLE_NS = 50.0;
+
   // Ports
 
   logic         core_clk = 1'b0;
@@ -138,6 +144,8 @@
   stream_beat_t load_queue [$];
   flush_beat_t  flush_expected [$];
   logic [128:0] flush_seen [$];
+  int           flush_beats_left [$];
+  bit           flush_running = 1'b0;
   longint       accept_log [$];
 
   int  load_assigned = 0;
@@ -153,6 +161,7 @@
   bit  flush_error_shown = 1'b0;
   longint flush_first_edge = -1;
   longint load_first_edge = -1;
+  longint load_last_edge = -1;
   longint load_ready_first_edge = -1;
   longint flush_valid_first_edge = -1;
   longint blend_accepts = 0;
@@ -176,6 +185,7 @@
 
   // Last APB completion and counter snapshot
   real         apb_done_time;
+  real         status_settle_time = 0.0;
   longint      apb_done_edge;
   logic [31:0] last_stalls;
   logic [31:0] last_busy;
@@ -233,6 +243,8 @@
     model_reset_state();
     load_queue.delete();
     flush_expected.delete();
+    flush_beats_left.delete();
+    flush_running = 1'b0;
     load_assigned = 0;
     flush_pending_hold = 1'b0;
     for (int group = 0; group < 3; group++) switch_pending[group] = 1'b0;
@@ -257,7 +269,10 @@
         while (!mask[target]) target++;
       end
       beat = load_queue[load_assigned + index];
-      if (beat.last !== (position == 127)) model_load_error = 1'b1;
+      if (beat.last !== (position == 127)) begin
+        model_load_error = 1'b1;
+        model_load_error_known = 1'b1;
+      end
       for (int slot = 0; slot < 4; slot++) begin
         tile_pixel[target][quad_pixel(position, slot)] = beat.data[32*slot +: 32];
         tile_known[target][quad_pixel(position, slot)] = 1'b1;
@@ -279,11 +294,15 @@
         flush_expected.push_back(beat);
       end
     end
+    if (mask[7:0] != 0) flush_beats_left.push_back(128 * $countones(mask[7:0]));
   endfunction
 
   static function automatic void model_accept(input logic [287:0] beat, input longint accept_edge);
     apply_switches();
     if (log_accepts) accept_log.push_back(accept_edge);
+    model_leave_idle(accept_edge, beat[281:280], beat[281:280] == OP_BLEND && count_ops(beat) != 0,
+                     load_assigned > 0 || flush_expected.size() != 0, load_assigned > 0);
+    status_settle_time = $realtime;
     case (int'(beat[281:280]))
       OP_BLEND: begin
         model_blend(beat);
@@ -413,6 +432,8 @@
       if (load_first_edge < 0) load_first_edge = next_edge;
       void'(load_queue.pop_front());
       load_assigned--;
+      load_last_edge = next_edge;
+      if (load_assigned == 0) model_load_end(next_edge);
       load_offer_real = 1'b0;
     end
     if (load_ready === 1'b1 && load_ready_first_edge < 0) load_ready_first_edge = edge_count;
@@ -430,6 +451,15 @@
       flush_valid_first_edge = edge_count;
     end
 
+    // Check that a FLUSH offers a beat in every cycle from its first transfer to its last
+    if (flush_running && flush_valid !== 1'b1)
+      error($sformatf("fl_tvalid is %b inside a FLUSH, %0d beats before its end", flush_valid, flush_beats_left[0]));
+    if (flush_took && flush_beats_left.size() != 0) begin
+      flush_beats_left[0]--;
+      flush_running = flush_beats_left[0] != 0;
+      if (!flush_running) void'(flush_beats_left.pop_front());
+    end
+
     // Flush transfer
     if (flush_took) begin
       flush_seen.push_back({flush_last, flush_data});
@@ -492,12 +522,20 @@
       error($sformatf("write %h to %h: pslverr %b, expected %b", wdata, address, slverr, expect_error));
   endtask
 
+  static function automatic bit status_settled();
+    return core_rst_n === 1'b1 && apb_rst_n === 1'b1 && apb_release_edges >= 8
+           && apb_done_time - status_settle_time >= STATUS_SETTLE_NS;
+  endfunction
+
   static task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
     logic slverr;
     apb_access(1'b0, address, 32'h0, rdata, slverr);
     if (slverr !== expect_error)
       error($sformatf("read of %h: pslverr %b, expected %b", address, slverr, expect_error));
     if (expect_error && rdata !== 32'h0) error($sformatf("read of %h with pslverr returned %h", address, rdata));
+
+    // Note a settled IDLE for the load error model
+    if (address == ADDR_STATUS && slverr === 1'b0 && rdata[0] === 1'b1 && status_settled()) model_idle_seen = 1'b1;
   endtask
 
   static task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
@@ -658,6 +696,8 @@
         frag_queue.delete();
         load_queue.delete();
         flush_expected.delete();
+        flush_beats_left.delete();
+        flush_running = 1'b0;
         load_assigned = 0;
         return;
       end
@@ -763,7 +803,8 @@
     apb_read(ADDR_ID, id);
     lanes = id[3:0];
     $display("[%s] seed %0d, core_clk period %0.3f ns, ID %h, LANES %0d", test_name, seed, period_ns, id, lanes);
-    if (id[31:4] !== 28'h0 || lanes < 3 || lanes > 6) error($sformatf("ID reads %h", id));
+    // Release 1.6 reads REVISION in bits 7:4, which read zero in release 1.5
+    if (id[31:8] !== 24'h0 || id[7:4] !== REVISION || lanes < 3 || lanes > 6) error($sformatf("ID reads %h", id));
 
     // Check the ID against the lane count of the build, where +lanes gives it
     if ($value$plusargs("lanes=%d", built_lanes) && lanes != built_lanes)
@@ -825,6 +866,9 @@
       core_reset_edges = 0;
       if (core_release_edges < 1000) core_release_edges++;
     end
+
+    // Restart the settling time of STATUS until the core runs again after a reset
+    if (bench::core_in_reset()) status_settle_time = $realtime;
   end
 
   always @(posedge apb_clk) begin
diff -ruN a/tb/rop_blender_tests.svh b/tb/rop_blender_tests.svh
--- a/tb/rop_blender_tests.svh	2026-12-22 01:38:21.300275344 +0000
+++ b/tb/rop_blender_tests.svh	2026-12-22 03:49:29.012453639 +0000
@@ -18,6 +18,9 @@
 
 static task automatic expect_status(input int mask, input int value, input string what);
   logic [31:0] status;
+
+  // Refuse to compare a load error that the model cannot tell, now that a beat can clear it
+  if (mask[8] && !model_load_error_known) error($sformatf("bench model cannot tell LOAD_LAST_ERROR for %s", what));
   read_status(status);
   if ((status & mask) !== value)
     error($sformatf("STATUS is %h, %s expects bits %h to read %h", status, what, mask, value));
@@ -92,8 +95,8 @@
                                  ADDR_BUSY_CYCLES};
   logic [26:0] states [8];
 
-  // Check the ID and COMMIT read values
-  apb_expect(ADDR_ID, 32'(lanes), "ID");
+  // Check the ID and COMMIT read values. Release 1.6 adds REVISION in bits 7:4.
+  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID");
   apb_expect(ADDR_COMMIT, 32'h0, "COMMIT");
   expect_status(32'h11F, 32'h001, "an idle block after reset");
 
@@ -113,6 +116,7 @@
   apb_write(ADDR_SET1 + 12'h1C, {5'h1F, shadow_state[1][7]});
   check_shadows("after writes");
   $display("[%s] shadow registers read back", test_name);
+  check_id_decode();
 
   // Check that unmapped and unaligned accesses fail and change nothing
   foreach (unmapped[index]) begin
@@ -1280,6 +1284,9 @@
   check_counters("after three queued commands");
   flush_ready_pct = 100;
   load_gap_pct = 0;
+  load_error_batches();
+  clear_duration();
+  busy_behind_commands();
 endtask
 
 // Configuration commits
@@ -1355,6 +1362,8 @@
   wait_idle();
   check_counters("second snapshot");
   snapshot_under_traffic();
+  commit_pending_span();
+  writes_beside_pending();
 endtask
 
 // Switch factor fields of set 0 to code 14 and back in the middle of a stream of beats, each time with beats
@@ -1649,6 +1658,8 @@
   send(make_command(OP_CLEAR, 8'hFF));
   for (int index = 0; index < 12; index++) send(random_blend());
   flush_check(8'hFF, "traffic after the short reset");
+  load_error_core_reset();
+  clear_commit_across_reset();
 endtask
 
 // APB reset
@@ -1833,6 +1844,9 @@
   ->drive_update;
   wait (apb_release_edges >= 4);
   expect_status(32'h01E, 32'h000, "the APB reset under a read");
+  load_error_apb_reset();
+  apb_reset_under_error();
+  apb_read_in_test_mode();
 endtask
 
 // Latency
@@ -2033,3 +2047,476 @@
   check_counters("quad stream");
   flush_check(8'hFF, "quad stream");
 endtask
+
+// ID decode
+
+static task automatic check_id_decode();
+  logic [31:0] id, value;
+  logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_00F0, 32'h0000_000F};
+
+  // Read REVISION and LANES
+  apb_read(ADDR_ID, id);
+  if (id !== {24'h0, REVISION, 4'(lanes)})
+    error($sformatf("ID reads %h, expected REVISION %0d and LANES %0d", id, REVISION, lanes));
+  $display("[%s] ID reads %h", test_name, id);
+
+  // Read and write the bytes of the ID word
+  for (int offset = 1; offset < 4; offset++) begin
+    apb_read(ADDR_ID + 12'(offset), value, 1'b1);
+    apb_write(ADDR_ID + 12'(offset), 32'hFFFF_FFFF, 1'b1);
+  end
+
+  // Write the ID word itself
+  foreach (patterns[index]) begin
+    apb_write(ADDR_ID, patterns[index], 1'b1);
+    apb_expect(ADDR_ID, id, $sformatf("ID after a write of %h", patterns[index]));
+  end
+  $display("[%s] ID read unaligned and written", test_name);
+endtask
+
+// Load error per batch
+
+// Queue a LOAD with one wrong ld_tlast: high early, or low on the 128th beat when bad_index is 127
+static task automatic queue_bad_load(input int mask, input int bad_target, input int bad_index);
+  stream_beat_t beat;
+  for (int t = 0; t < 8; t++) begin
+    if (!mask[t]) continue;
+    for (int index = 0; index < 128; index++) begin
+      beat.data = {$urandom, $urandom, $urandom, $urandom};
+      beat.last = (index == 127);
+      if (t == bad_target && index == bad_index) beat.last = !beat.last;
+      load_queue.push_back(beat);
+    end
+  end
+  send(make_command(OP_LOAD, mask));
+endtask
+
+// Poll STATUS once the batch is accepted, as a driver does, and check LOAD_LAST_ERROR in the first settled
+// read that shows IDLE. With cleared set, every settled read of the running batch must show the bit low.
+// With watch_rise set, a settled read must see the batch busy, so that IDLE is caught as it rises.
+static task automatic expect_batch_error(input bit expected, input string what, input bit cleared = 1'b0,
+                                         input bit watch_rise = 1'b0);
+  logic [31:0] status;
+  int busy_reads;
+  bit idle;
+
+  // Wait for the last beat of the batch
+  while (frag_queue.size() != 0) @(negedge core_clk);
+
+  // Poll until IDLE
+  busy_reads = 0;
+  idle = 1'b0;
+  for (int poll = 0; poll < 1000 && !idle; poll++) begin
+    read_status(status);
+    if (!status_settled()) continue;
+    if (status[0] === 1'b1) idle = 1'b1;
+    else begin
+      busy_reads++;
+      if (cleared && status[8] !== 1'b0)
+        error($sformatf("LOAD_LAST_ERROR reads %b while %s runs, expected it cleared", status[8], what));
+    end
+  end
+  if (!idle) begin
+    error($sformatf("IDLE did not rise after %s", what));
+    return;
+  end
+  if (watch_rise && busy_reads == 0) error($sformatf("no settled read saw %s busy", what));
+
+  // Check the model against the stated outcome and the block against both
+  if (!model_load_error_known) error($sformatf("bench model cannot tell LOAD_LAST_ERROR after %s", what));
+  else if (model_load_error !== expected)
+    error($sformatf("bench model gives LOAD_LAST_ERROR %b after %s, expected %b", model_load_error, what, expected));
+  if (status[8] !== expected)
+    error($sformatf("LOAD_LAST_ERROR reads %b after %s, expected %b", status[8], what, expected));
+  $display("[%s] %s: IDLE after %0d settled busy reads, LOAD_LAST_ERROR %b", test_name, what, busy_reads,
+           status[8]);
+  wait_idle();
+endtask
+
+static task automatic load_error_batches();
+  $display("[%s] load error per batch", test_name);
+
+  // Follow a bad LOAD at once by a good one, which starts two cycles after the bad beat
+  queue_bad_load(8'h0F, 3, 127);
+  queue_load(8'hF0);
+  expect_batch_error(1'b1, "a bad LOAD followed at once by a good one");
+
+  // Run a good LOAD as the next batch
+  queue_load(8'h20);
+  expect_batch_error(1'b0, "a good LOAD in the next batch", 1'b1);
+
+  // Queue a good LOAD right behind a FLUSH, behind a bad LOAD
+  queue_bad_load(8'h01, 0, 40);
+  send(make_command(OP_FLUSH, 8'h01));
+  queue_load(8'h02);
+  expect_batch_error(1'b1, "a bad LOAD, a FLUSH and a good LOAD");
+
+  // Queue LOADs behind a BLEND, first a good one and then a bad one
+  send(make_blend(3, 1, 3, 0, 0, 15, 8'h04, 0, random_colors()));
+  queue_load(8'h04);
+  expect_batch_error(1'b0, "a good LOAD behind a BLEND", 1'b1);
+  send(make_blend(9, 6, 3, 0, 0, 15, 8'h04, 1, random_colors()));
+  queue_bad_load(8'h04, 2, 127);
+  expect_batch_error(1'b1, "a bad LOAD behind a BLEND");
+
+  // Clear the bit with an empty CLEAR, an empty LOAD and a BLEND with nothing to update
+  send(make_command(OP_CLEAR, 8'h00));
+  expect_batch_error(1'b0, "an empty CLEAR after a bad LOAD", 1'b1);
+  queue_bad_load(8'h08, 3, 9);
+  expect_batch_error(1'b1, "a bad LOAD");
+  send(make_command(OP_LOAD, 8'h00));
+  expect_batch_error(1'b0, "an empty LOAD after a bad LOAD", 1'b1);
+  queue_bad_load(8'h40, 6, 127);
+  expect_batch_error(1'b1, "a bad LOAD");
+  send(make_blend(5, 3, 3, 0, 0, 0, 8'hFF, 0, random_colors()));
+  expect_batch_error(1'b0, "a BLEND with no coverage after a bad LOAD", 1'b1);
+
+  // Break the second target of two-target LOADs, early and on its 128th beat
+  queue_bad_load(8'h81, 7, 64);
+  expect_batch_error(1'b1, "a LOAD with an early ld_tlast on its second target");
+  send(make_command(OP_FLUSH, 8'h00));
+  expect_batch_error(1'b0, "an empty FLUSH after a bad LOAD", 1'b1);
+  queue_bad_load(8'h18, 4, 127);
+  expect_batch_error(1'b1, "a LOAD with ld_tlast missing on its second target");
+
+  // Poll from the start of single-target LOADs and catch IDLE as it rises. The bad LOADs lack ld_tlast
+  // on their 128th beat, which sets the bit just before the block goes idle. Each round shifts the batch
+  // against apb_clk.
+  for (int round = 0; round < 4; round++) begin
+    queue_load(1 << round);
+    expect_batch_error(1'b0, $sformatf("a good LOAD of round %0d", round), 1'b1, 1'b1);
+    wait_cycles(5 * round + 2);
+    queue_bad_load(1 << (round + 4), round + 4, 127);
+    expect_batch_error(1'b1, $sformatf("a bad LOAD of round %0d", round), 1'b0, 1'b1);
+  end
+
+  // Queue a BLEND behind a bad LOAD and send a second BLEND a few edges after the last load beat, while
+  // the first is still in the pipeline. The block never goes idle, so the bit stays.
+  for (int gap = 2; gap <= 8; gap += 2) begin
+    queue_bad_load(8'h10, 4, 5);
+    send(make_blend(2, 3, 0, 0, 0, 15, 8'h01, 0, random_colors()));
+    while (load_queue.size() != 0 || frag_queue.size() != 0) @(negedge core_clk);
+    while (edge_count < load_last_edge + gap - 1) @(negedge core_clk);
+    accept_log.delete();
+    log_accepts = 1'b1;
+    send(make_blend(7, 3, 0, 1, 0, 15, 8'h01, 0, random_colors()));
+    expect_batch_error(1'b1, $sformatf("a BLEND sent %0d edges after a bad LOAD and a BLEND", gap));
+    log_accepts = 1'b0;
+    $display("[%s] second BLEND accepted %0d edges after the last load beat", test_name,
+             accept_log[0] - load_last_edge);
+  end
+
+  // Flush the tile as a batch of its own
+  send(make_command(OP_FLUSH, 8'hFF));
+  expect_batch_error(1'b0, "a FLUSH of the loaded tile", 1'b1);
+endtask
+
+// Load error across resets
+
+// Start a LOAD whose bad beat comes early in its first target, and see the bit in STATUS while it runs
+static task automatic start_bad_load(input int mask, input int bad_index);
+  logic [31:0] status;
+  bit settled;
+  int first_target;
+  first_target = 0;
+  while (!mask[first_target]) first_target++;
+  load_first_edge = -1;
+  queue_bad_load(mask, first_target, bad_index);
+  wait (load_first_edge >= 0);
+  wait_cycles(bad_index + 4);
+  settled = 1'b0;
+  for (int poll = 0; poll < 20 && !settled; poll++) begin
+    read_status(status);
+    settled = status_settled();
+  end
+  if (!settled) error("no settled STATUS read during a bad LOAD");
+  else if (status[8:0] !== 9'h100)
+    error($sformatf("STATUS reads %h during a bad LOAD, expected LOAD_LAST_ERROR high and IDLE low", status));
+endtask
+
+// Reset the core for five edges in mid-traffic, and return at R4 so that the caller can offer a beat for R5
+static task automatic core_reset_in_traffic(output longint release_edge);
+  @(posedge core_clk);
+  #(0.25 * period_ns);
+  reset_drive = 1'b1;
+  drive_core_rst_n = 1'b0;
+  ->drive_update;
+  frag_queue.delete();
+  wait_cycles(4);
+  @(posedge core_clk);
+  #(0.25 * period_ns);
+  drive_core_rst_n = 1'b1;
+  ->drive_update;
+  wait (core_release_edges >= 4);
+  release_edge = edge_count;
+  reset_drive = 1'b0;
+endtask
+
+static task automatic load_error_core_reset();
+  longint release_edge;
+
+  // Reset the core during a bad LOAD and leave it idle
+  start_bad_load(8'h03, 3);
+  $display("[%s] asserting core_rst_n during a bad LOAD", test_name);
+  core_reset_in_traffic(release_edge);
+  expect_batch_error(1'b0, "a core reset during a bad LOAD");
+
+  // Reset it again during a bad LOAD, and offer another bad LOAD for R5
+  start_bad_load(8'h0C, 3);
+  $display("[%s] asserting core_rst_n during a bad LOAD, LOAD offered for R5", test_name);
+  core_reset_in_traffic(release_edge);
+  accept_log.delete();
+  log_accepts = 1'b1;
+  queue_bad_load(8'h01, 0, 127);
+  wait_cycles(4);
+  log_accepts = 1'b0;
+  if (accept_log.size() == 0 || accept_log[0] != release_edge + 1)
+    error($sformatf("LOAD offered for R5 (edge %0d) accepted at edge %0d", release_edge + 1,
+                    accept_log.size() ? accept_log[0] : -1));
+  else $display("[%s] LOAD accepted at R5", test_name);
+  expect_batch_error(1'b1, "a bad LOAD accepted at R5");
+
+  // Flush the loaded target as the next batch
+  send(make_command(OP_FLUSH, 8'h01));
+  expect_batch_error(1'b0, "a FLUSH after the LOAD at R5", 1'b1);
+endtask
+
+// Run one read whose access phase ends at R5 of the APB reset
+static task automatic apb_first_read(input logic [11:0] address, output logic [31:0] rdata, output logic slverr);
+  wait (apb_release_edges >= 3);
+  @(negedge apb_clk);
+  drive_apb_psel = 1'b1;
+  drive_apb_penable = 1'b0;
+  drive_apb_pwrite = 1'b0;
+  drive_apb_paddr = address;
+  ->drive_update;
+  @(negedge apb_clk);
+  drive_apb_penable = 1'b1;
+  ->drive_update;
+  if (apb_release_edges != 4) error($sformatf("APB access phase started after R%0d", apb_release_edges));
+  if (apb_pready !== 1'b1) error("apb_pready low for an access ending at R5");
+  rdata = apb_prdata;
+  slverr = apb_pslverr;
+  @(posedge apb_clk);
+  #1.0;
+  drive_apb_psel = 1'b0;
+  drive_apb_penable = 1'b0;
+  ->drive_update;
+endtask
+
+static task automatic load_error_apb_reset();
+  logic [31:0] value;
+  logic slverr;
+
+  // Reset the APB side during a bad LOAD of three targets
+  start_bad_load(8'h0E, 2);
+  $display("[%s] asserting apb_rst_n during a bad LOAD", test_name);
+  @(posedge apb_clk);
+  #2.5;
+  drive_apb_rst_n = 1'b0;
+  ->drive_update;
+  repeat (4) @(posedge apb_clk);
+  #2.5;
+  drive_apb_rst_n = 1'b1;
+  ->drive_update;
+
+  // Read STATUS at R5, while the LOAD still runs. The core keeps the bit through an APB reset.
+  apb_first_read(ADDR_STATUS, value, slverr);
+  if (slverr !== 1'b0 || value !== 32'h100)
+    error($sformatf("STATUS at R5 of an APB reset during a bad LOAD reads %h with pslverr %b, expected 100",
+                    value, slverr));
+  else $display("[%s] STATUS read at R5: %h", test_name, value);
+  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID after the APB reset");
+  expect_batch_error(1'b1, "an APB reset during a bad LOAD");
+
+  // Flush the loaded targets as the next batch
+  send(make_command(OP_FLUSH, 8'h0E));
+  expect_batch_error(1'b0, "a FLUSH after the APB reset", 1'b1);
+endtask
+
+// Handshake and command timing
+
+// Read STATUS three times from the end of a COMMIT write to an idle block. The acknowledge crosses
+// twice through two flops, and each side answers at the edge after it sees the change, so the pending
+// bit clears no earlier than the sixth apb_clk edge after the write, after the third read has sampled.
+static task automatic commit_pending_span();
+  logic [31:0] status;
+  wait_idle();
+  for (int group = 0; group < 4; group++) begin
+    apb_write(ADDR_COMMIT, 1 << group);
+    for (int read = 0; read < 3; read++) begin
+      read_status(status);
+      if (!status[1 + group])
+        error($sformatf("STATUS read %0d after a commit of group %0d shows it done: %h", read, group, status));
+    end
+    wait_not_pending(1 << group);
+
+    // Copy the shadows in the model
+    if (group == GROUP_CLEAR) active_clear = shadow_clear;
+    else if (group != GROUP_SNAPSHOT) begin
+      active_state[group] = shadow_state[group];
+      active_constant[group] = shadow_constant[group];
+    end
+  end
+  $display("[%s] commits stayed pending for three reads", test_name);
+  for (int index = 0; index < 16; index++) send(random_blend());
+  flush_check(8'hFF, "tile after the recommits");
+endtask
+
+// Time a CLEAR of one target and of eight, each with a FLUSH of target 0 right behind. The eight-target
+// CLEAR must take exactly 7 x 32 cycles more.
+static task automatic clear_duration();
+  logic [287:0] beats [$];
+  longint one_target, eight_targets;
+
+  beats.push_back(make_command(OP_CLEAR, 8'h01));
+  send_and_flush(beats, 8'h01, one_target);
+  one_target -= accept_log[0];
+  beats[0] = make_command(OP_CLEAR, 8'hFF);
+  send_and_flush(beats, 8'h01, eight_targets);
+  eight_targets -= accept_log[0];
+  $display("[%s] first flush transfer %0d cycles after a CLEAR of one target, %0d after eight", test_name,
+           one_target, eight_targets);
+  if (eight_targets - one_target != 7 * 32)
+    error($sformatf("a CLEAR of eight targets took %0d cycles more than one of one target, expected %0d",
+                    eight_targets - one_target, 7 * 32));
+endtask
+
+// Commit the clear colours behind a blocked FLUSH and reset the core before the copy
+static task automatic clear_commit_across_reset();
+  logic [31:0] colors [8];
+  for (int t = 0; t < 8; t++) colors[t] = $urandom;
+  write_clear(colors);
+  block_pipeline(0);
+  hold_frag = 1'b1;
+  apb_write(ADDR_COMMIT, 1 << GROUP_CLEAR);
+  wait_cycles(30);
+  expect_status(32'h008, 32'h008, "clear colour commit waiting before the reset");
+  core_reset_pulse(5, 0.7);
+  flush_stop = 1'b0;
+  wait_not_pending(1 << GROUP_CLEAR);
+  active_clear = shadow_clear;
+  hold_frag = 1'b0;
+  $display("[%s] clear colour commit pending across the reset completed", test_name);
+  send(make_command(OP_CLEAR, 8'hFF));
+  flush_check(8'hFF, "clear colours copied after the reset");
+endtask
+
+// Open an unmapped read at E2 of an APB reset and hold it across the release. Neither apb_pready nor
+// apb_pslverr may rise in the reset window, and the read ends at R5 with apb_pslverr and zero data.
+static task automatic apb_reset_under_error();
+  int waits;
+  $display("[%s] asserting apb_rst_n under an unmapped read held across the release", test_name);
+  @(posedge apb_clk);
+  #2.5;
+  drive_apb_rst_n = 1'b0;
+  ->drive_update;
+  @(negedge apb_clk);
+  @(negedge apb_clk);
+  drive_apb_psel = 1'b1;
+  drive_apb_penable = 1'b0;
+  drive_apb_pwrite = 1'b0;
+  drive_apb_paddr = 12'h00C;
+  ->drive_update;
+  @(negedge apb_clk);
+  drive_apb_penable = 1'b1;
+  ->drive_update;
+  repeat (2) @(posedge apb_clk);
+  #2.5;
+  drive_apb_rst_n = 1'b1;
+  ->drive_update;
+
+  // Wait for the answer
+  waits = 0;
+  do begin
+    @(negedge apb_clk);
+    waits++;
+  end while (apb_pready !== 1'b1 && waits < 20);
+  if (apb_release_edges != 4 || apb_pslverr !== 1'b1 || apb_prdata !== 32'h0)
+    error($sformatf("held unmapped read answered after R%0d with pready %b, pslverr %b, data %h, expected R4",
+                    apb_release_edges, apb_pready, apb_pslverr, apb_prdata));
+  else $display("[%s] held unmapped read ended at R5 with apb_pslverr", test_name);
+  @(posedge apb_clk);
+  #1.0;
+  drive_apb_psel = 1'b0;
+  drive_apb_penable = 1'b0;
+  ->drive_update;
+  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID after the APB reset under an unmapped read");
+endtask
+
+// Pulse the APB reset with test_mode high and read STATUS before test_mode falls. The bypassed
+// synchronizers release the APB side with the reset pin.
+static task automatic apb_read_in_test_mode();
+  $display("[%s] reading STATUS after an APB reset with test_mode high", test_name);
+  drive_test_mode = 1'b1;
+  ->drive_update;
+  @(posedge apb_clk);
+  #2.5;
+  drive_apb_rst_n = 1'b0;
+  ->drive_update;
+  repeat (3) @(posedge apb_clk);
+  #2.5;
+  drive_apb_rst_n = 1'b1;
+  ->drive_update;
+  wait (apb_release_edges >= 4);
+  expect_status(32'h01E, 32'h000, "an APB reset with test_mode still high");
+  drive_test_mode = 1'b0;
+  ->drive_update;
+endtask
+
+// Hold a BLEND in the second skid entry, behind a CLEAR that waits for a blocked FLUSH. BUSY_CYCLES
+// counts every cycle in which the BLEND waits there.
+static task automatic busy_behind_commands();
+  logic [31:0] busy_before;
+  longint held_from, held_until;
+  check_counters("before a BLEND held behind commands");
+  busy_before = last_busy;
+  flush_stop = 1'b1;
+  accept_log.delete();
+  log_accepts = 1'b1;
+  send(make_command(OP_FLUSH, 8'h01));
+  send(make_command(OP_CLEAR, 8'h02));
+  send(make_blend(4, 4, 3, 0, 0, 15, 8'h04, 0, random_colors()));
+  while (accept_log.size() < 3) @(negedge core_clk);
+  held_from = accept_log[2];
+  wait_cycles(200);
+  held_until = edge_count;
+  log_accepts = 1'b0;
+  flush_stop = 1'b0;
+  check_counters("after a BLEND held behind commands");
+  if (last_busy - busy_before < 32'(held_until - held_from))
+    error($sformatf("BUSY_CYCLES rose by %0d while a BLEND waited %0d cycles in the skid buffer",
+                    last_busy - busy_before, held_until - held_from));
+endtask
+
+// Hold a commit of set 1 and then of the clear colours behind a blocked FLUSH. Writes to the pending
+// group fail, and writes of the same values to the other groups complete.
+static task automatic writes_beside_pending();
+  int groups [2] = '{GROUP_SET1, GROUP_CLEAR};
+  foreach (groups[index]) begin
+    int group;
+    group = groups[index];
+    block_pipeline(0);
+    apb_write(ADDR_COMMIT, 1 << group);
+    wait_cycles(20);
+    expect_status(32'h00E, 32'(1 << (group + 1)), $sformatf("a commit of group %0d behind a blocked FLUSH", group));
+
+    // Write every group at target 5 and at the constant or colour 7
+    apb_write(ADDR_SET0 + 12'h14, {5'($urandom), shadow_state[0][5]}, group == GROUP_SET0);
+    apb_write(ADDR_SET0 + 12'h20, shadow_constant[0], group == GROUP_SET0);
+    apb_write(ADDR_SET1 + 12'h14, {5'($urandom), shadow_state[1][5]}, group == GROUP_SET1);
+    apb_write(ADDR_SET1 + 12'h20, shadow_constant[1], group == GROUP_SET1);
+    apb_write(ADDR_CLEAR + 12'h1C, shadow_clear[7], group == GROUP_CLEAR);
+    check_shadows($sformatf("beside a pending group %0d", group));
+
+    flush_stop = 1'b0;
+    wait_not_pending(1 << group);
+    if (group == GROUP_CLEAR) active_clear = shadow_clear;
+    else begin
+      active_state[group] = shadow_state[group];
+      active_constant[group] = shadow_constant[group];
+    end
+    wait_idle();
+  end
+  $display("[%s] writes beside pending set 1 and clear colour commits checked", test_name);
+endtask
