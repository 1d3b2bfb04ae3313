--- a/tb/rop_blender_model.svh
+++ b/tb/rop_blender_model.svh
@@ -26,6 +26,10 @@
     4'd11: return 8'd255 - constant[8*channel +: 8];
     4'd12: return constant[31:24];
     4'd13: return 8'd255 - constant[31:24];
+    4'd14: begin
+      if (channel == 3) return 8'd255;
+      return (source[31:24] < 8'd255 - dest[31:24]) ? source[31:24] : 8'd255 - dest[31:24];
+    end
     default: return 8'd0;
   endcase
 endfunction
@@ -60,6 +64,11 @@
   return result;
 endfunction
 
+static function automatic bit state_uses_saturate(input logic [26:0] state);
+  if (!state[0]) return 1'b0;
+  return state[4:1] == 4'd14 || state[8:5] == 4'd14 || state[12:9] == 4'd14 || state[16:13] == 4'd14;
+endfunction
+
 static function automatic bit state_reads_dest(input logic [26:0] state);
   if (!state[0]) return state[26:23] != 4'hF;
   return 1'b1;
@@ -127,6 +136,7 @@
   active_constant[1] = 32'h0;
   model_fragments = 0;
   model_operations = 0;
+  model_saturate_operations = 0;
   model_load_error = 1'b0;
 endfunction
 
@@ -146,6 +156,7 @@
         if (!beat[256 + t]) continue;
         state = active_state[set][t];
         if (!tile_known[t][32*y + x] && state_reads_dest(state)) continue;
+        if (state_uses_saturate(state)) model_saturate_operations++;
         tile_pixel[t][32*y + x] = blend_pixel(state, active_constant[set], beat[32*t +: 32],
                                               tile_pixel[t][32*y + x]);
         tile_known[t][32*y + x] = 1'b1;
--- a/tb/rop_blender_state.svh
+++ b/tb/rop_blender_state.svh
@@ -11,6 +11,7 @@
 logic [31:0] active_clear [8];
 longint      model_fragments;
 longint      model_operations;
+longint      model_saturate_operations;
 bit          model_load_error;
 
 
--- a/tb/rop_blender_tb.sv
+++ b/tb/rop_blender_tb.sv
@@ -693,10 +693,21 @@
 
   static task automatic program_random_sets();
     logic [26:0] set0 [8], set1 [8];
+    int target, field;
     for (int t = 0; t < 8; t++) begin
       set0[t] = random_state();
       set1[t] = random_state();
     end
+
+    // Enable code 14 in one field of each set, so that every random run blends with it
+    target = $urandom_range(7, 0);
+    field = $urandom_range(3, 0);
+    set0[target][0] = 1'b1;
+    set0[target][4 * field + 1 +: 4] = 4'd14;
+    target = $urandom_range(7, 0);
+    field = $urandom_range(3, 0);
+    set1[target][0] = 1'b1;
+    set1[target][4 * field + 1 +: 4] = 4'd14;
     program_sets(set0, $urandom, set1, $urandom);
   endtask
 
--- a/tb/rop_blender_tests.svh
+++ b/tb/rop_blender_tests.svh
@@ -193,10 +193,118 @@
 endtask
 
 static task automatic test_blend_ops();
+  blend_saturate();
   for (int round = 0; round < 4; round++) blend_round(round);
   run_vectors();
 endtask
 
+// Source alpha saturate
+
+// Blend alpha pairs around the switch of min(s_a, 255 - d_a), given as (s_a, d_a, colour factor), with code 14
+// in each factor field and beside code 15, disabled blending, MIN, MAX, subtraction and write masks. Set 0
+// blends the pairs in quad rows 0 and 1, set 1 in rows 4 and 5. Pairs 26 to 31 are random.
+static task automatic blend_saturate();
+  int pairs [26][3] = '{'{0, 0, 0}, '{0, 255, 0}, '{255, 0, 255}, '{255, 255, 0}, '{0, 128, 0}, '{128, 0, 128},
+                        '{255, 128, 127}, '{128, 255, 0}, '{127, 127, 127}, '{0, 254, 0}, '{254, 0, 254},
+                        '{200, 54, 200}, '{127, 128, 127}, '{128, 127, 128}, '{1, 254, 1}, '{254, 1, 254},
+                        '{100, 155, 100}, '{200, 55, 200}, '{128, 128, 127}, '{1, 255, 0}, '{255, 1, 254},
+                        '{129, 127, 128}, '{101, 155, 100}, '{200, 56, 199}, '{200, 100, 155}, '{60, 90, 60}};
+  logic [7:0] source_alpha [32], dest_alpha [32];
+  logic [26:0] set0 [8], set1 [8];
+  logic [255:0] colors;
+  logic [31:0] seen;
+  stream_beat_t beat;
+  int pair, checked;
+
+  // Check the bench model against the factor table
+  foreach (pairs[index])
+    for (int channel = 0; channel < 4; channel++) begin
+      logic [31:0] source, dest;
+      logic [7:0] value, expected;
+      source = {8'(pairs[index][0]), 24'($urandom)};
+      dest = {8'(pairs[index][1]), 24'($urandom)};
+      expected = (channel == 3) ? 8'd255 : 8'(pairs[index][2]);
+      value = blend_factor(4'd14, channel, source, dest, $urandom);
+      if (value !== expected)
+        error($sformatf("bench model: code 14 on channel %0d with s_a %0d, d_a %0d gives %0d, expected %0d", channel,
+                        pairs[index][0], pairs[index][1], value, expected));
+      if (blend_factor(4'd15, channel, source, dest, $urandom) !== 8'd0)
+        error($sformatf("bench model: code 15 on channel %0d is not ZERO", channel));
+    end
+
+  // Draw the random pairs
+  for (pair = 0; pair < 32; pair++) begin
+    source_alpha[pair] = (pair < 26) ? 8'(pairs[pair][0]) : 8'($urandom);
+    dest_alpha[pair] = (pair < 26) ? 8'(pairs[pair][1]) : 8'($urandom);
+  end
+
+  // Program code 14 in each field, beside code 15 and with the rules that ignore factors
+  set0[0] = make_state(1, 14, 0, 1, 0, 0, 0, 15);
+  set0[1] = make_state(1, 0, 14, 0, 1, 0, 0, 15);
+  set0[2] = make_state(1, 1, 0, 14, 0, 0, 0, 15);
+  set0[3] = make_state(1, 0, 1, 0, 14, 0, 0, 15);
+  set0[4] = make_state(1, 14, 14, 14, 14, 0, 0, 15);
+  set0[5] = make_state(1, 15, 1, 1, 15, 0, 0, 15);
+  set0[6] = make_state(1, 1, 15, 15, 1, 0, 0, 15);
+  set0[7] = make_state(1, 14, 1, 14, 7, 0, 0, 15);
+  set1[0] = make_state(0, 14, 14, 14, 14, 0, 0, 15);
+  set1[1] = make_state(0, 14, 14, 14, 14, 0, 0, 5);
+  set1[2] = make_state(1, 14, 14, 14, 14, 3, 4, 15);
+  set1[3] = make_state(1, 14, 14, 14, 14, 4, 3, 15);
+  set1[4] = make_state(1, 14, 9, 14, 9, 0, 0, 10);
+  set1[5] = make_state(1, 1, 14, 1, 14, 0, 0, 7);
+  set1[6] = make_state(1, 14, 4, 14, 4, 1, 2, 15);
+  set1[7] = make_state(1, 15, 15, 15, 15, 0, 0, 15);
+  program_sets(set0, $urandom, set1, $urandom);
+
+  // Load destinations with each pair's alpha and white, random and black colour channels
+  for (int t = 0; t < 8; t++)
+    for (int index = 0; index < 128; index++) begin
+      beat.data = {$urandom, $urandom, $urandom, $urandom};
+      if (index % 64 < 32) begin
+        pair = index % 64;
+        beat.data[31:0] = {dest_alpha[pair], 24'hFF_FFFF};
+        beat.data[63:56] = dest_alpha[pair];
+        beat.data[95:64] = {dest_alpha[pair], 24'h0};
+        beat.data[127:120] = dest_alpha[pair];
+      end
+      beat.last = (index == 127);
+      load_queue.push_back(beat);
+    end
+  send(make_command(OP_LOAD, 8'hFF));
+
+  // Blend each pair on both sets, with a white red channel in the source
+  for (int set = 0; set < 2; set++)
+    for (pair = 0; pair < 32; pair++) begin
+      for (int t = 0; t < 8; t++) colors[32*t +: 32] = {source_alpha[pair], 16'($urandom), 8'hFF};
+      send(make_blend(pair % 16, 4 * set + pair / 16, 3, 0, 0, 15, 8'hFF, set, colors));
+    end
+  flush_seen.delete();
+  flush_check(8'hFF, "source alpha saturate");
+
+  // Check the four fields and code 15 on the design's own output, at the white pixel of each quad
+  checked = 0;
+  for (pair = 0; pair < 32; pair++) begin
+    logic [7:0] factor;
+    factor = (pair < 26) ? 8'(pairs[pair][2]) : blend_factor(4'd14, 0, {source_alpha[pair], 24'h0},
+                                                             {dest_alpha[pair], 24'h0}, 32'h0);
+    for (int t = 0; t < 4; t++) begin
+      logic [7:0] value, expected;
+      seen = flush_seen[128 * t + pair][31:0];
+      value = (t < 2) ? seen[7:0] : seen[31:24];
+      expected = (t < 2) ? factor : (t == 2) ? source_alpha[pair] : dest_alpha[pair];
+      if (value !== expected)
+        error($sformatf("code 14 in field %0d with s_a %0d, d_a %0d: result %0d, expected %0d", t,
+                        source_alpha[pair], dest_alpha[pair], value, expected));
+    end
+    if (flush_seen[128 * 7 + 64 + pair][127:0] !== 128'h0)
+      error($sformatf("code 15 in every field with s_a %0d, d_a %0d: result %h, expected ZERO", source_alpha[pair],
+                      dest_alpha[pair], flush_seen[128 * 7 + 64 + pair][127:0]));
+    checked++;
+  end
+  $display("[%s] code 14 in each field and code 15 checked on %0d alpha pairs", test_name, checked);
+endtask
+
 // Reference vectors from the model
 
 
@@ -237,7 +345,7 @@
 endtask
 
 static task automatic run_vectors();
-  int count, stride, cursor, batch, mismatches;
+  int count, stride, cursor, batch, mismatches, saturate;
   int next_pixel [8];
   int vector_target [$], vector_pixel [$], vector_set [$], batch_end [$];
   logic [26:0] batch_state [$][2][8];
@@ -245,7 +353,7 @@
   int assigned_vector [8][512];
   stream_beat_t beat;
 
-  read_vectors("tests/cases/blend_vectors.txt");
+  read_vectors("build/eco1/src/tests/cases/blend_vectors.txt");
   if (vector_state.size() == 0) return;
 
   // Check the bench arithmetic against every reference vector
@@ -354,13 +462,16 @@
 
   // Compare the model with the reference, then the design with the model
   mismatches = 0;
+  saturate = 0;
   for (cursor = 0; cursor < count; cursor++) begin
     int vector;
     vector = cursor * stride;
     if (tile_pixel[vector_target[cursor]][vector_pixel[cursor]] !== vector_expected[vector]) mismatches++;
+    if (state_uses_saturate(vector_state[vector])) saturate++;
   end
   if (mismatches != 0) error($sformatf("%0d blended vectors differ from the reference in the model", mismatches));
-  flush_check(8'hFF, $sformatf("%0d vectors in %0d commits", count, batch_end.size()));
+  flush_check(8'hFF, $sformatf("%0d vectors in %0d commits, %0d of them with code 14", count, batch_end.size(),
+                               saturate));
 endtask
 
 // Rates, sub-positions and coverage
@@ -403,6 +514,10 @@
   end
   flush_check(8'hFF, "random rates and masks");
   frag_gap_pct = 0;
+
+  // Check that the random states blended with code 14
+  $display("[%s] %0d operations blended with code 14", test_name, model_saturate_operations);
+  if (model_saturate_operations == 0) error("no operation of the random states blended with code 14");
 endtask
 
 // Hazards and cycles per quad
@@ -839,6 +954,7 @@
   wait_not_pending(4'b0011);
   for (int index = 0; index < 40; index++) send(random_blend());
   flush_check(8'hFF, "both sets committed under traffic");
+  commit_saturate();
 
   check_counters("snapshot");
   for (int index = 0; index < 10; index++) send(random_blend());
@@ -847,6 +963,56 @@
   snapshot_under_traffic();
 endtask
 
+// Switch factor fields of set 0 to code 14 and back in the middle of a stream of beats, each time with beats
+// waiting behind a blocked FLUSH, which must still blend with the old state. The old state is premultiplied
+// source over, whose factors differ from code 14's for almost every alpha pair, so a beat blended with the
+// wrong set shows in the flush. Target 7 keeps its state and every fourth beat uses set 1.
+static task automatic commit_saturate();
+  int fields [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b1111, 4'b0000};
+  logic [26:0] over [8], saturate [8];
+  longint base;
+  int accepted;
+
+  // Build the states before and after the switch
+  for (int t = 0; t < 8; t++) begin
+    over[t] = make_state(1, 1, 7, 6, 7, 0, 0, 15);
+    saturate[t] = over[t];
+    for (int field = 0; field < 4; field++)
+      if (fields[t][field]) saturate[t][4 * field + 1 +: 4] = 4'd14;
+  end
+  write_set(0, over, $urandom);
+  commit_wait(1 << GROUP_SET0);
+
+  for (int step = 0; step < 2; step++) begin
+    // Stream beats up to a blocked FLUSH and commit while some wait behind it
+    write_set(0, (step == 0) ? saturate : over, $urandom);
+    base = blend_accepts;
+    for (int index = 0; index < 16; index++)
+      send(make_blend(index, 2 * step, 3, 0, 0, 15, 8'hFF, index % 4 == 3, random_colors()));
+    block_pipeline(8, 0);
+    wait (blend_accepts > base + 16);
+    wait_cycles(20);
+    commit(1 << GROUP_SET0);
+    accepted = int'(blend_accepts - base);
+
+    // Release the FLUSH and stream the beats for the new state
+    for (int index = 0; index < 24; index++)
+      send(make_blend(index % 16, 2 * step + 1, 3, 0, 0, 15, 8'hFF, index % 4 == 3, random_colors()));
+    wait_cycles(80);
+    expect_status(32'h002, 32'h002, "set 0 commit waiting behind the FLUSH");
+    flush_stop = 1'b0;
+    wait_not_pending(1 << GROUP_SET0);
+    wait_idle();
+    if (step == 0)
+      $display("[%s] set 0 switched to code 14 after 16 beats and %0d waiting behind the FLUSH", test_name,
+               accepted - 16);
+    else
+      $display("[%s] set 0 switched back from code 14 after 16 beats and %0d waiting behind the FLUSH", test_name,
+               accepted - 16);
+  end
+  flush_check(8'hFF, "beats around the commits to and from code 14");
+endtask
+
 // Request a snapshot in the middle of a stream of one-group beats on distinct pixels. The core sees the
 // request two to three cycles after the COMMIT write and copies the counters in that cycle, so FRAGMENTS
 // must count the beats accepted up to then, within a few cycles.
