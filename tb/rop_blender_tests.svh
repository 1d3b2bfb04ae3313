// Tile blender test runs

static function automatic int footprint_bits(input int rate, input int sub_x, input int sub_y);
  int bits;
  bits = 0;
  for (int dy = 0; dy < 2; dy++)
    for (int dx = 0; dx < 2; dx++)
      if (in_footprint(rate, sub_x, sub_y, dx, dy)) bits |= 1 << (2*dy + dx);
  return bits;
endfunction

static function automatic int four_targets();
  int mask;
  mask = 0;
  while ($countones(mask[7:0]) < 4) mask |= 1 << $urandom_range(7, 0);
  return mask;
endfunction

static task automatic expect_status(input int mask, input int value, input string what);
  logic [31:0] status;
  read_status(status);
  if ((status & mask) !== value)
    error($sformatf("STATUS is %h, %s expects bits %h to read %h", status, what, mask, value));
endtask

// Snapshot the counters and compare the stall cycles added since the last snapshot
static task automatic expect_new_stalls(input int expected, input string what);
  logic [31:0] stalls_before;
  stalls_before = last_stalls;
  check_counters(what);
  if (last_stalls - stalls_before != 32'(expected))
    error($sformatf("%s: %0d stall cycles counted, expected %0d", what, last_stalls - stalls_before, expected));
endtask

// Send the queued beats with a FLUSH right behind and return the edges of acceptance and first flush transfer
static task automatic send_and_flush(input logic [287:0] beats [$], input int mask, output longint first_transfer);
  accept_log.delete();
  flush_first_edge = -1;
  log_accepts = 1'b1;
  foreach (beats[index]) send(beats[index]);
  send(make_command(OP_FLUSH, mask));
  wait_idle();
  log_accepts = 1'b0;
  first_transfer = flush_first_edge;
endtask

static task automatic check_shadows(input string what);
  for (int set = 0; set < 2; set++) begin
    for (int t = 0; t < 8; t++)
      apb_expect((set == 0 ? ADDR_SET0 : ADDR_SET1) + 12'(4 * t), {5'h0, shadow_state[set][t]},
                 $sformatf("SET%0d_TARGET[%0d] %s", set, t, what));
    apb_expect((set == 0 ? ADDR_SET0 : ADDR_SET1) + 12'h20, shadow_constant[set],
               $sformatf("SET%0d_CONSTANT %s", set, what));
  end
  for (int t = 0; t < 8; t++)
    apb_expect(ADDR_CLEAR + 12'(4 * t), shadow_clear[t], $sformatf("CLEAR_COLOR[%0d] %s", t, what));
endtask

static task automatic program_everything();
  logic [31:0] colors [8];
  for (int t = 0; t < 8; t++) colors[t] = $urandom;
  program_random_sets();
  program_clear(colors);
endtask

// Block the pipeline behind a FLUSH that cannot drain
static task automatic block_pipeline(input int blends, input int set = 0);
  flush_stop = 1'b1;
  send(make_command(OP_FLUSH, 8'hFF));
  for (int index = 0; index < blends; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 3, 0, 0, 15, 8'hFF, set, random_colors()));
  wait_cycles(60);
endtask

// Registers

static task automatic test_registers();
  logic [31:0] value, original;
  logic [11:0] unmapped [16] = '{12'h00C, 12'h010, 12'h0FC, 12'h124, 12'h128, 12'h13C, 12'h164, 12'h17C,
                                 12'h180, 12'h1FC, 12'h220, 12'h2FC, 12'h310, 12'h400, 12'h800, 12'hFFC};
  logic [11:0] unaligned [8] = '{12'h001, 12'h006, 12'h009, 12'h101, 12'h122, 12'h143, 12'h203, 12'h301};
  logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAGMENTS, ADDR_OPERATIONS, ADDR_STALL_CYCLES,
                                 ADDR_BUSY_CYCLES};
  logic [26:0] states [8];

  // Check the ID and COMMIT read values
  apb_expect(ADDR_ID, 32'(lanes), "ID");
  apb_expect(ADDR_COMMIT, 32'h0, "COMMIT");
  expect_status(32'h11F, 32'h001, "an idle block after reset");

  // Write every shadow register and read it back
  for (int set = 0; set < 2; set++) begin
    for (int t = 0; t < 8; t++) states[t] = 27'($urandom);
    write_set(set, states, $urandom);
  end
  for (int t = 0; t < 8; t++) begin
    apb_write(ADDR_CLEAR + 12'(4 * t), 32'hFFFF_FFFF);
    apb_expect(ADDR_CLEAR + 12'(4 * t), 32'hFFFF_FFFF, "CLEAR_COLOR all ones");
    shadow_clear[t] = $urandom;
    apb_write(ADDR_CLEAR + 12'(4 * t), shadow_clear[t]);
  end
  apb_write(ADDR_SET1 + 12'h1C, 32'hFFFF_FFFF);
  apb_expect(ADDR_SET1 + 12'h1C, 32'h07FF_FFFF, "SET1_TARGET[7] all ones");
  apb_write(ADDR_SET1 + 12'h1C, {5'h1F, shadow_state[1][7]});
  check_shadows("after writes");
  $display("[%s] shadow registers read back", test_name);

  // Check that unmapped and unaligned accesses fail and change nothing
  foreach (unmapped[index]) begin
    apb_read(unmapped[index], value, 1'b1);
    apb_write(unmapped[index], $urandom, 1'b1);
  end
  foreach (unaligned[index]) begin
    apb_read(unaligned[index], value, 1'b1);
    apb_write(unaligned[index], 32'hFFFF_FFFF, 1'b1);
  end
  foreach (read_only[index]) begin
    apb_read(read_only[index], original);
    apb_write(read_only[index], ~original, 1'b1);
    apb_read(read_only[index], value);
    if (read_only[index] != ADDR_STATUS && value !== original)
      error($sformatf("read-only register %h changed from %h to %h", read_only[index], original, value));
  end
  apb_write(ADDR_COMMIT, 32'h0);
  expect_status(32'h11F, 32'h001, "no commit after zero, unaligned and unmapped writes");
  check_shadows("after failed accesses");
  $display("[%s] unmapped, unaligned and read-only accesses checked", test_name);

  // Commit both sets and the clear colours
  commit_wait(4'b0111);
  queue_load(8'hFF);
  for (int index = 0; index < 24; index++) send(random_blend());
  flush_check(8'hFF, "committed state");

  // Hold a set 0 commit pending behind a blocked FLUSH
  block_pipeline(4);
  expect_status(32'h001, 32'h000, "a blocked FLUSH");
  for (int t = 0; t < 8; t++) states[t] = random_state();
  write_set(0, states, $urandom);
  commit(1 << GROUP_SET0);
  wait_cycles(20);
  expect_status(32'h00F, 32'h002, "a pending set 0 commit");

  // Check that the pending group refuses writes and commits
  apb_write(ADDR_SET0 + 12'h0C, $urandom, 1'b1);
  apb_write(ADDR_SET0 + 12'h20, $urandom, 1'b1);
  apb_write(ADDR_COMMIT, 32'h1, 1'b1);
  apb_write(ADDR_COMMIT, 32'h3, 1'b1);
  expect_status(32'h01E, 32'h002, "refused commits");
  check_shadows("while set 0 is pending");
  states[2] = random_state();
  shadow_state[1][2] = states[2];
  apb_write(ADDR_SET1 + 12'h08, {5'h0, states[2]});
  shadow_clear[3] = $urandom;
  apb_write(ADDR_CLEAR + 12'h0C, shadow_clear[3]);
  apb_expect(ADDR_SET1 + 12'h08, {5'h0, states[2]}, "SET1_TARGET[2] beside a pending set 0");
  $display("[%s] writes to a pending group refused", test_name);

  // Release the FLUSH and let the commit finish
  wait_cycles(40);
  flush_stop = 1'b0;
  wait_not_pending(1 << GROUP_SET0);
  wait_idle();
  wait_cycles(40);
  expect_status(32'h11F, 32'h001, "an idle block after the commit");
  commit_wait(4'b0110);
  for (int index = 0; index < 24; index++) send(random_blend());
  flush_check(8'hFF, "tile after the pending commit");
endtask

// Blend factors and operations

static task automatic blend_round(input int round);
  logic [26:0] set0 [8], set1 [8];
  for (int slot = 0; slot < 16; slot++) begin
    logic [26:0] state;
    state = make_state(slot % 7 != 6, (slot + 4 * round) % 16, (3 * slot + round + 1) % 16,
                       (5 * slot + round + 2) % 16, (7 * slot + 3 * round + 3) % 16, (slot + round) % 8,
                       (slot + 2 * round + 1) % 8, round == 3 ? slot : 15);
    if (slot < 8) set0[slot] = state;
    else set1[slot - 8] = state;
  end
  program_sets(set0, $urandom, set1, $urandom);
  queue_load(8'hFF);
  for (int index = 0; index < 48; index++) begin
    logic [255:0] colors;
    colors = random_colors();
    if (index % 8 == 0) colors = '0;
    if (index % 8 == 1) colors = '1;
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 3, 0, 0, 15, 8'hFF, index % 2, colors));
  end
  flush_check(8'hFF, $sformatf("blend round %0d", round));
endtask

static task automatic test_blend_ops();
  for (int round = 0; round < 4; round++) blend_round(round);
  run_vectors();
endtask

// Reference vectors from the model


static function automatic bit state_uses_constant(input logic [26:0] state);
  if (!state[0]) return 1'b0;
  return state[4:1] inside {[10:13]} || state[8:5] inside {[10:13]} ||
         state[12:9] inside {[10:13]} || state[16:13] inside {[10:13]};
endfunction

static task automatic read_vectors(input string path);
  int file, fields, line_number;
  string line;
  logic [31:0] state, constant, source, dest, expected;
  file = $fopen(path, "r");
  if (file == 0) begin
    error($sformatf("cannot open %s", path));
    return;
  end
  line_number = 0;
  while ($fgets(line, file) != 0) begin
    line_number++;
    if (line_number == 1) continue;
    if (line.len() < 2 || line[0] == "#") continue;
    fields = $sscanf(line, "%h %h %h %h %h", state, constant, source, dest, expected);
    if (fields != 5) begin
      error($sformatf("%s line %0d has %0d fields", path, line_number, fields));
      continue;
    end
    vector_state.push_back(state[26:0]);
    vector_constant.push_back(constant);
    vector_source.push_back(source);
    vector_dest.push_back(dest);
    vector_expected.push_back(expected);
  end
  $fclose(file);
  $display("[%s] read %0d vectors from %s", test_name, vector_state.size(), path);
  if (vector_state.size() == 0) error("no blend vectors read");
endtask

static task automatic run_vectors();
  int count, stride, cursor, batch, mismatches;
  int next_pixel [8];
  int vector_target [$], vector_pixel [$], vector_set [$], batch_end [$];
  logic [26:0] batch_state [$][2][8];
  logic [31:0] batch_constant [$][2];
  int assigned_vector [8][512];
  stream_beat_t beat;

  read_vectors("tests/cases/blend_vectors.txt");
  if (vector_state.size() == 0) return;

  // Check the bench arithmetic against every reference vector
  mismatches = 0;
  foreach (vector_state[index]) begin
    logic [31:0] result;
    result = blend_pixel(vector_state[index], vector_constant[index], vector_source[index], vector_dest[index]);
    if (result !== vector_expected[index]) begin
      mismatches++;
      if (mismatches <= 5)
        error($sformatf("vector %0d: bench model gives %h, reference gives %h", index, result,
                        vector_expected[index]));
    end
  end
  $display("[%s] bench arithmetic checked against %0d vectors, %0d differ", test_name, vector_state.size(),
           mismatches);

  // Pick an even spread of vectors for the design
  count = 256;
  void'($value$plusargs("vectors=%d", count));
  if (count > vector_state.size()) count = vector_state.size();
  stride = vector_state.size() / count;
  for (int t = 0; t < 8; t++) begin
    next_pixel[t] = 0;
    for (int pixel = 0; pixel < 512; pixel++) assigned_vector[t][pixel] = -1;
  end

  // Group the picked vectors into commits of both sets
  cursor = 0;
  while (cursor < count) begin
    bit          slot_used [2][8];
    logic [26:0] slot_state [2][8];
    bit          constant_fixed [2];
    logic [31:0] constant [2];
    foreach (slot_used[set, t]) slot_used[set][t] = 1'b0;
    constant_fixed = '{1'b0, 1'b0};
    while (cursor < count) begin
      int vector;
      bit placed;
      vector = cursor * stride;
      placed = 1'b0;
      for (int set = 0; set < 2 && !placed; set++)
        for (int t = 0; t < 8 && !placed; t++) begin
          if (next_pixel[t] >= 512) continue;
          if (slot_used[set][t] && slot_state[set][t] != vector_state[vector]) continue;
          if (state_uses_constant(vector_state[vector]) && constant_fixed[set] &&
              constant[set] != vector_constant[vector]) continue;
          slot_used[set][t] = 1'b1;
          slot_state[set][t] = vector_state[vector];
          if (state_uses_constant(vector_state[vector])) begin
            constant_fixed[set] = 1'b1;
            constant[set] = vector_constant[vector];
          end
          vector_target.push_back(t);
          vector_set.push_back(set);
          vector_pixel.push_back(quad_pixel(next_pixel[t] / 4, next_pixel[t] % 4));
          assigned_vector[t][quad_pixel(next_pixel[t] / 4, next_pixel[t] % 4)] = vector;
          next_pixel[t]++;
          placed = 1'b1;
        end
      if (!placed) break;
      cursor++;
    end
    for (int set = 0; set < 2; set++) begin
      if (!constant_fixed[set]) constant[set] = $urandom;
      for (int t = 0; t < 8; t++) if (!slot_used[set][t]) slot_state[set][t] = random_state();
    end
    batch_state.push_back(slot_state);
    batch_constant.push_back(constant);
    batch_end.push_back(cursor);
  end

  // Load every destination at once
  for (int t = 0; t < 8; t++)
    for (int index = 0; index < 128; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        int vector;
        vector = assigned_vector[t][quad_pixel(index, slot)];
        beat.data[32*slot +: 32] = (vector >= 0) ? vector_dest[vector] : $urandom;
      end
      beat.last = (index == 127);
      load_queue.push_back(beat);
    end
  send(make_command(OP_LOAD, 8'hFF));
  wait_idle();

  // Commit each group and blend its sources
  cursor = 0;
  for (batch = 0; batch < batch_end.size(); batch++) begin
    program_sets(batch_state[batch][0], batch_constant[batch][0], batch_state[batch][1],
                 batch_constant[batch][1]);
    for (; cursor < batch_end[batch]; cursor++) begin
      int vector, x, y, t;
      logic [255:0] colors;
      vector = cursor * stride;
      t = vector_target[cursor];
      x = vector_pixel[cursor] % 32;
      y = vector_pixel[cursor] / 32;
      colors = random_colors();
      colors[32*t +: 32] = vector_source[vector];
      send(make_blend(x / 2, y / 2, 0, x % 2, y % 2, $urandom_range(15, 0) | (1 << (2 * (y % 2) + x % 2)),
                      1 << t, vector_set[cursor], colors));
    end
    wait_idle();
  end

  // Compare the model with the reference, then the design with the model
  mismatches = 0;
  for (cursor = 0; cursor < count; cursor++) begin
    int vector;
    vector = cursor * stride;
    if (tile_pixel[vector_target[cursor]][vector_pixel[cursor]] !== vector_expected[vector]) mismatches++;
  end
  if (mismatches != 0) error($sformatf("%0d blended vectors differ from the reference in the model", mismatches));
  flush_check(8'hFF, $sformatf("%0d vectors in %0d commits", count, batch_end.size()));
endtask

// Rates, sub-positions and coverage

static task automatic test_rates();
  program_everything();
  queue_load(8'hFF);

  // Sweep every rate and sub-position with random coverage
  for (int round = 0; round < 3; round++) begin
    for (int rate = 0; rate < 4; rate++)
      for (int sub = 0; sub < 4; sub++)
        send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), rate, sub % 2, sub / 2,
                        $urandom_range(15, 0), (round == 0) ? 8'hFF : $urandom_range(255, 1),
                        $urandom_range(1, 0), random_colors()));
  end
  flush_check(8'hFF, "rate sweep");

  // Send beats whose coverage lies outside the footprint, or with no target
  for (int rate = 0; rate < 3; rate++)
    for (int sub = 0; sub < 4; sub++) begin
      int outside;
      outside = ~footprint_bits(rate, sub % 2, sub / 2) & 15;
      send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), rate, sub % 2, sub / 2, outside, 8'hFF,
                      $urandom_range(1, 0), random_colors()));
      send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), rate, sub % 2, sub / 2, 15, 0,
                      $urandom_range(1, 0), random_colors()));
    end
  for (int index = 0; index < 4; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 3, 0, 0, 0, 8'hFF, 0, random_colors()));
  flush_check(8'hFF, "empty beats");

  // Mix random beats with random target masks
  frag_gap_pct = 20;
  for (int index = 0; index < 320; index++) begin
    logic [287:0] beat;
    beat = random_blend();
    if (index % 10 == 0) beat[263:256] = 8'h00;
    send(beat);
  end
  flush_check(8'hFF, "random rates and masks");
  frag_gap_pct = 0;
endtask

// Hazards and cycles per quad

static task automatic test_hazards();
  logic [26:0] set0 [8], set1 [8];
  longint total;
  int groups, quads, bound;

  // Make every target read its destination
  for (int t = 0; t < 8; t++) begin
    set0[t] = random_state();
    set0[t][0] = 1'b1;
    set0[t][26:23] = 4'hF;
    set1[t] = make_state(1, 1, 1, 1, 1, 0, 0, 15);
  end
  program_sets(set0, $urandom, set1, $urandom);
  queue_load(8'hFF);
  check_counters("start");

  // Time a row of fully covered 2x2 beats on eight targets. At LANES 4 the writes six groups back never
  // use a bank of the group being formed, so the exact figure holds there. At other values a group can be
  // cut short, so only the lower bound is asserted.
  groups = (32 + lanes - 1) / lanes;
  accept_log.delete();
  log_accepts = 1'b1;
  for (int quad_x = 0; quad_x < 16; quad_x++)
    send(make_blend(quad_x, 1, 3, 0, 0, 15, 8'hFF, 0, random_colors()));
  wait_idle();
  log_accepts = 1'b0;
  total = accept_log[15] - accept_log[4];
  $display("[%s] 2x2 on eight targets: %0d cycles for 11 beats in steady state, ceil(32/LANES) = %0d",
           test_name, total, groups);
  if (total < 11 * groups)
    error($sformatf("a stream of 2x2 beats takes %0d cycles per 11 beats, below %0d", total, 11 * groups));
  if (lanes == 4 && total != 11 * groups)
    error($sformatf("a stream of 2x2 beats takes %0d cycles per 11 beats, expected %0d", total, 11 * groups));

  // Time four 1x1 beats per quad along a row, right behind the 2x2 row. Each beat is eight one-pixel words
  // in eight banks, so it needs ceil(8/LANES) groups, and no two beats share a pixel, so nothing stalls.
  // A cycle count of the issue rule gives at most 10.6 cycles per quad at LANES 4 to 6 and 15 at LANES 3,
  // where groups skip the banks that W writes, against 18 to 20 with hazards tracked per word.
  accept_log.delete();
  log_accepts = 1'b1;
  for (int quad_x = 0; quad_x < 16; quad_x++)
    for (int sub = 0; sub < 4; sub++)
      send(make_blend(quad_x, 3, 0, sub % 2, sub / 2, 15, 8'hFF, 0, random_colors()));
  wait_idle();
  log_accepts = 1'b0;
  quads = 13;
  total = accept_log[60] - accept_log[8];
  bound = (lanes == 3) ? 15 : 11;
  $display("[%s] four 1x1 beats per quad: %0d cycles for %0d quads (%0.2f per quad), bound %0d",
           test_name, total, quads, real'(total) / quads, bound);
  if (total > bound * quads)
    error($sformatf("four 1x1 beats per quad take %0.2f cycles per quad, bound %0d", real'(total) / quads, bound));
  if (total < 4 * ((8 + lanes - 1) / lanes) * quads)
    error($sformatf("four 1x1 beats per quad take %0.2f cycles per quad, below %0d groups", real'(total) / quads,
                    4 * ((8 + lanes - 1) / lanes)));
  expect_new_stalls(0, "timed rows");
  flush_check(8'hFF, "timed rows");

  // Blend 1x2 pairs into both columns of each quad
  for (int quad_x = 0; quad_x < 16; quad_x++)
    for (int sub_x = 0; sub_x < 2; sub_x++)
      send(make_blend(quad_x, 5, 2, sub_x, 0, 15, 8'hFF, quad_x % 2, random_colors() & {64{4'h3}}));

  // Blend one pixel and one quad back to back
  for (int index = 0; index < 12; index++)
    send(make_blend(6, 6, 0, 1, 1, 15, 8'hFF, index % 2, random_colors() & {64{4'h3}}));
  for (int index = 0; index < 12; index++)
    send(make_blend(9, 6, 3, 0, 0, 15, $urandom_range(255, 1), 1, random_colors() & {64{4'h3}}));

  // Alternate the two pixels of one word
  for (int index = 0; index < 16; index++)
    send(make_blend(12, 2, 0, index % 2, 0, 15, 8'hFF, index / 8, random_colors()));
  for (int index = 0; index < 16; index++)
    send(make_blend(13, 2, 1, 0, index % 2, 15, $urandom_range(255, 1), 0, random_colors()));
  flush_check(8'hFF, "pairs, repeats and split words");

  // Hammer two quads with every shape
  for (int index = 0; index < 480; index++) begin
    logic [287:0] beat;
    beat = random_blend(1, 0);
    beat[255:0] = beat[255:0] & {64{4'h7}};
    send(beat);
  end
  flush_check(8'hFF, "random beats on two quads");
endtask

// Bank conflicts

static task automatic test_banks();
  logic [26:0] set0 [8], set1 [8];
  logic [287:0] beats [$];
  longint first_transfer, expected_transfer, total;
  int quad;

  // Make every target read its destination
  for (int t = 0; t < 8; t++) begin
    set0[t] = random_state();
    set0[t][0] = 1'b1;
    set0[t][26:23] = 4'hF;
    set1[t] = random_state();
    set1[t][0] = 1'b1;
  end
  program_sets(set0, $urandom, set1, $urandom);
  queue_load(8'hFF);
  check_counters("start");

  // Write bank 2 for target 0, then read bank 2 for target 1 behind 0 to 7 empty beats. The read is
  // planned to issue spacing + 3 edges after the write's edge A, and the write is in W at A + 8. So at
  // spacing 5 the expander sends a bubble instead of the read, which is written one edge late and moves
  // the FLUSH behind it from A + 12 to A + 13 after the read's edge. Nothing stalls.
  for (int spacing = 0; spacing <= 7; spacing++) begin
    beats.delete();
    beats.push_back(make_blend(0, 1, 0, 0, 0, 15, 8'h01, 0, random_colors()));
    for (int index = 0; index < spacing; index++)
      beats.push_back(make_blend(4, 4, 3, 0, 0, 15, 8'h00, 0, random_colors()));
    beats.push_back(make_blend(0, 0, 0, 0, 1, 15, 8'h02, 0, random_colors()));
    send_and_flush(beats, 8'h02, first_transfer);
    for (int index = 1; index <= spacing + 1; index++)
      if (accept_log[index] != accept_log[0] + index)
        error($sformatf("spacing %0d: beat %0d accepted at A+%0d, expected one beat a cycle", spacing, index,
                        accept_log[index] - accept_log[0]));
    expected_transfer = accept_log[spacing + 1] + ((spacing == 5) ? 13 : 12);
    if (first_transfer != expected_transfer)
      error($sformatf("spacing %0d: first flush transfer %0d edges after the read, expected %0d", spacing,
                      first_transfer - accept_log[spacing + 1], expected_transfer - accept_log[spacing + 1]));
  end
  expect_new_stalls(0, "read after a write in its bank");
  $display("[%s] reads behind writes in their bank: no stall, one bubble at spacing 5", test_name);

  // Repeat the read behind a write in its bank for every target and row, so that every operation of a
  // beat's first group is once planned for the cycle of a write in its bank
  for (int t = 0; t < 8; t++)
    for (int row = 0; row < 2; row++) begin
      send(make_blend(2, (t + row) % 8, 0, t % 2, row, 15, 1 << t, 0, random_colors()));
      for (int index = 0; index < 5; index++) send(make_blend(4, 4, 3, 0, 0, 15, 8'h00, 0, random_colors()));
      send(make_blend(11, (t + row) % 8, 0, 1 - t % 2, row, 15, 1 << t, 1, random_colors()));
      wait_idle();
    end
  expect_new_stalls(0, "reads behind writes in every bank");

  // Repeat one pixel behind 0 to 7 empty beats, on every bank. The second beat is held by the same-pixel
  // hazard for 5 - k cycles and then by a bank conflict with the write that ends it, so it stalls 6 - k
  // cycles and issues 9 edges after the first beat. At k = 5 it is planned for the cycle of that write
  // and goes out one bubble later instead, and from k = 7 on it issues as planned at k + 3.
  for (int t = 0; t < 8; t++) begin
    for (int gap = 0; gap <= 7; gap++) begin
      beats.delete();
      beats.push_back(make_blend(5, 2, 0, 1, 0, 15, 1 << t, 0, random_colors()));
      for (int index = 0; index < gap; index++)
        beats.push_back(make_blend(9, 6, 3, 0, 0, 15, 8'h00, 1, random_colors()));
      beats.push_back(make_blend(5, 2, 1, 0, 0, (gap % 2) ? 15 : 2, (1 << t) | (1 << ((t + 1) % 8)), gap % 2,
                                 random_colors()));
      send_and_flush(beats, (t == 4) ? 8'h10 : 8'h00, first_transfer);
      expected_transfer = accept_log[0] + ((gap <= 6) ? 9 : gap + 3) + 10;
      if (t == 4 && first_transfer != expected_transfer)
        error($sformatf("same pixel behind %0d empty beats: first flush transfer at A+%0d, expected A+%0d", gap,
                        first_transfer - accept_log[0], expected_transfer - accept_log[0]));
    end
    expect_new_stalls(6 + 5 + 4 + 3 + 2, $sformatf("same pixel of target %0d behind 0 to 7 empty beats", t));
  end
  flush_check(8'hFF, "held groups that meet a write");

  // Time 2x2 beats on eight targets whose quad row steps by one, which keeps every group clear of the
  // writes six groups earlier, and by two. With a step of two the first groups of every second beat meet
  // the writes of the beat before, so at LANES 4 that beat takes a ninth group and a pair takes 17 cycles.
  for (int step = 1; step <= 2; step++) begin
    beats.delete();
    for (int index = 0; index < 16; index++)
      beats.push_back(make_blend(index, (step * index) % 8, 3, 0, 0, 15, 8'hFF, index % 2, random_colors()));
    send_and_flush(beats, 8'h00, first_transfer);
    total = accept_log[15] - accept_log[3];
    $display("[%s] 2x2 beats with quad row step %0d: %0d cycles for 12 beats", test_name, step, total);
    if (total < 12 * ((32 + lanes - 1) / lanes))
      error($sformatf("quad row step %0d: 12 beats in %0d cycles, fewer than ceil(32/LANES) each", step, total));
    if (lanes == 4 && total != ((step == 1) ? 96 : 102))
      error($sformatf("quad row step %0d: 12 beats in %0d cycles, expected %0d at LANES 4", step, total,
                      (step == 1) ? 96 : 102));
  end
  expect_new_stalls(0, "2x2 beats across quad rows");

  // Send random shapes on distinct quads, which have no same-pixel hazard and so never stall
  for (int index = 0; index < 128; index++) begin
    logic [287:0] beat;
    quad = (index * 37) % 128;
    beat = random_blend();
    beat[275:272] = 4'(quad % 16);
    beat[278:276] = 3'(quad / 16);
    send(beat);
  end
  expect_new_stalls(0, "random beats on distinct quads");
  flush_check(8'hFF, "bank rotation");

  // Hammer two columns of quads, where hazards and bank conflicts mix
  for (int index = 0; index < 320; index++)
    send(random_blend(1, 7));
  flush_check(8'hFF, "two columns of quads");
  check_counters("end");
endtask

// Tile commands

static task automatic test_commands();
  logic [31:0] white [8], colors [8];
  logic [26:0] set0 [8], set1 [8];
  stream_beat_t beat;

  program_everything();
  flush_ready_pct = 60;
  load_gap_pct = 30;
  expect_status(32'h100, 32'(model_load_error) << 8, "LOAD_LAST_ERROR after reset");

  // Run LOAD, CLEAR and FLUSH on random masks between blends
  queue_load(8'hFF);
  for (int round = 0; round < 5; round++) begin
    queue_load($urandom_range(255, 1));
    for (int index = 0; index < 8; index++) send(random_blend());
    send(make_command(OP_CLEAR, $urandom_range(255, 1)));
    for (int index = 0; index < 8; index++) send(random_blend());
    send(make_command(OP_FLUSH, $urandom_range(255, 1)));
  end
  flush_check(8'hFF, "mixed commands");

  // Send commands with empty masks
  send(make_command(OP_LOAD, 0));
  send(random_blend());
  send(make_command(OP_CLEAR, 0));
  send(make_command(OP_FLUSH, 0));
  send(random_blend());
  send(make_command(OP_FLUSH, 0));
  send(make_command(OP_LOAD, 0));
  flush_check(8'hFF, "empty masks");
  expect_status(32'h100, 32'(model_load_error) << 8, "LOAD_LAST_ERROR after correct loads");

  // Load with a wrong ld_tlast, early on target 1 and missing on target 2
  for (int t = 1; t < 3; t++)
    for (int index = 0; index < 128; index++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.last = (index == 127);
      if (t == 1 && index == 5) beat.last = 1'b1;
      if (t == 2 && index == 127) beat.last = 1'b0;
      load_queue.push_back(beat);
    end
  send(make_command(OP_LOAD, 8'h06));
  flush_check(8'h06, "load with wrong tlast");
  if (!model_load_error) error("bench model missed the wrong ld_tlast");
  expect_status(32'h100, 32'(model_load_error) << 8, "LOAD_LAST_ERROR after a wrong ld_tlast");

  // Clear to black over a white load
  for (int t = 0; t < 8; t++) colors[t] = (t == 5) ? 32'h00FF_0000 : 32'h0;
  program_clear(colors);
  queue_load(8'hFF, 1, 32'hFFFF_FFFF);
  send(make_command(OP_CLEAR, 8'hEF));
  flush_check(8'hFF, "clear to black over white");

  // Blend black with MIN over white
  for (int t = 0; t < 8; t++) begin
    set0[t] = make_state(1, 1, 0, 1, 0, 3, 3, 15);
    set1[t] = make_state(1, 0, 0, 0, 0, 0, 0, 15);
  end
  program_sets(set0, 32'h0, set1, 32'h0);
  queue_load(8'hFF, 1, 32'hFFFF_FFFF);
  for (int quad = 0; quad < 32; quad++)
    send(make_blend(quad % 16, quad / 16, 3, 0, 0, 15, 8'hFF, quad / 16, '0));
  flush_check(8'hFF, "MIN and ADD of ZERO towards black");
  flush_ready_pct = 100;
  load_gap_pct = 0;
endtask

// Configuration commits

static task automatic test_commit();
  logic [26:0] states [8];
  logic [31:0] colors [8];
  longint accepted;

  program_everything();
  queue_load(8'hFF);
  wait_idle();
  check_commit_timing = 1'b1;

  // Commit set 0 while blends wait in the skid buffer behind a long FLUSH
  accepted = blend_accepts;
  block_pipeline(8, 0);
  $display("[%s] %0d blends accepted behind the blocked FLUSH", test_name, blend_accepts - accepted);
  if (blend_accepts == accepted) error("no blend accepted behind the blocked FLUSH");
  for (int t = 0; t < 8; t++) states[t] = random_state();
  write_set(0, states, $urandom);
  commit(1 << GROUP_SET0);
  for (int index = 0; index < 6; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 3, 0, 0, 15, 8'hFF, 0, random_colors()));
  wait_cycles(80);
  expect_status(32'h002, 32'h002, "set 0 commit waiting for the FLUSH");
  flush_stop = 1'b0;
  wait_not_pending(1 << GROUP_SET0);
  flush_check(8'hFF, "old and new set 0 around the commit");

  // Commit clear colours with a CLEAR waiting behind a FLUSH
  flush_stop = 1'b1;
  send(make_command(OP_FLUSH, 8'h01));
  send(make_command(OP_CLEAR, 8'h02));
  wait_cycles(40);
  for (int t = 0; t < 8; t++) colors[t] = $urandom;
  write_clear(colors);
  commit(1 << GROUP_CLEAR);
  send(make_command(OP_CLEAR, 8'h04));
  wait_cycles(40);
  flush_stop = 1'b0;
  wait_not_pending(1 << GROUP_CLEAR);
  flush_check(8'hFF, "old and new clear colours");

  // Draw on set 0 while set 1 is committed, then start the next draw on set 1
  for (int index = 0; index < 60; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(1, 0),
                    $urandom_range(1, 0), 15, 8'hFF, 0, random_colors()));
  wait_cycles(30);
  for (int t = 0; t < 8; t++) states[t] = random_state();
  write_set(1, states, $urandom);
  commit(1 << GROUP_SET1);
  wait_not_pending(1 << GROUP_SET1);
  for (int index = 0; index < 40; index++) send(random_blend());
  flush_check(8'hFF, "draw on the new set 1");

  // Commit both sets at once under traffic
  for (int index = 0; index < 40; index++) send(random_blend());
  wait_cycles(20);
  for (int t = 0; t < 8; t++) states[t] = random_state();
  write_set(0, states, $urandom);
  for (int t = 0; t < 8; t++) states[t] = random_state();
  write_set(1, states, $urandom);
  commit(4'b0011);
  wait_not_pending(4'b0011);
  for (int index = 0; index < 40; index++) send(random_blend());
  flush_check(8'hFF, "both sets committed under traffic");

  check_counters("snapshot");
  for (int index = 0; index < 10; index++) send(random_blend());
  wait_idle();
  check_counters("second snapshot");
  snapshot_under_traffic();
endtask

// Request a snapshot in the middle of a stream of one-group beats on distinct pixels. The core sees the
// request two to three cycles after the COMMIT write and copies the counters in that cycle, so FRAGMENTS
// must count the beats accepted up to then, within a few cycles.
static task automatic snapshot_under_traffic();
  logic [31:0] fragments;
  longint base, request_edge;
  int earliest, latest;
  base = model_fragments;
  accept_log.delete();
  log_accepts = 1'b1;
  for (int index = 0; index < 160; index++)
    send(make_blend(index % 16, (index / 16) % 8, 0, index / 128, 0, 15, 1 << (index % 8), 0, random_colors()));
  wait (accept_log.size() >= 40);
  apb_write(ADDR_COMMIT, 1 << GROUP_SNAPSHOT);
  request_edge = apb_done_edge;
  wait_idle();
  log_accepts = 1'b0;
  wait_not_pending(1 << GROUP_SNAPSHOT);
  apb_read(ADDR_FRAGMENTS, fragments);
  earliest = 0;
  latest = 0;
  foreach (accept_log[index]) begin
    if (accept_log[index] <= request_edge - 1) earliest++;
    if (accept_log[index] <= request_edge + 5) latest++;
  end
  $display("[%s] snapshot under traffic: FRAGMENTS %0d, %0d to %0d beats accepted around the request", test_name,
           fragments, base + earliest, base + latest);
  if (fragments < base + earliest || fragments > base + latest)
    error($sformatf("snapshot under traffic holds FRAGMENTS %0d, expected %0d to %0d", fragments, base + earliest,
                    base + latest));
  check_counters("after the snapshot under traffic");
endtask

// Core reset

static task automatic test_core_reset();
  logic [31:0] snapshot_before [4], value;
  logic [26:0] states [8];
  longint release_edge;

  // Set the sticky error and a snapshot before the reset
  program_everything();
  queue_load(8'hFF);
  for (int index = 0; index < 16; index++) send(random_blend());
  flush_check(8'hFF, "tile before the reset");
  for (int index = 0; index < 128; index++) load_queue.push_back(stream_beat(index == 3, '0));
  send(make_command(OP_LOAD, 8'h80));
  wait_idle();
  check_counters("before reset");
  for (int index = 0; index < 4; index++) apb_read(ADDR_FRAGMENTS + 12'(4 * index), snapshot_before[index]);
  expect_status(32'h100, 32'(model_load_error) << 8, "LOAD_LAST_ERROR before the reset");

  // Assert the core reset in the middle of a LOAD with fragments waiting
  load_first_edge = -1;
  queue_load(8'hFF);
  for (int index = 0; index < 16; index++) send(random_blend());
  wait (load_first_edge >= 0);
  wait_cycles(40);
  $display("[%s] asserting core_rst_n during a LOAD", test_name);
  @(posedge core_clk);
  #(0.25 * period_ns);
  reset_drive = 1'b1;
  drive_core_rst_n = 1'b0;
  ->drive_update;
  frag_queue.delete();
  apb_expect(ADDR_SET0 + 12'h08, {5'h0, shadow_state[0][2]}, "SET0_TARGET[2] during the core reset");
  wait_cycles(4);
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b1;
  ->drive_update;

  // Offer a BLEND for the first edge after the reset ends
  wait (core_release_edges >= 4);
  release_edge = edge_count;
  reset_drive = 1'b0;
  accept_log.delete();
  log_accepts = 1'b1;
  send(make_blend(2, 2, 0, 1, 0, 15, 8'hFF, 0, random_colors()));
  wait_cycles(4);
  log_accepts = 1'b0;
  if (accept_log.size() == 0 || accept_log[0] != release_edge + 1)
    error($sformatf("BLEND offered for R5 (edge %0d) accepted at edge %0d", release_edge + 1,
                    accept_log.size() ? accept_log[0] : -1));
  else $display("[%s] BLEND accepted at R5", test_name);

  // Check the default blend state and clear colours
  for (int index = 0; index < 12; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(1, 0),
                    $urandom_range(1, 0), 15, 8'hFF, index % 2, random_colors()));
  flush_check(8'hFF, "default state after reset");
  send(make_command(OP_CLEAR, 8'hFF));
  for (int index = 0; index < 12; index++) send(random_blend());
  flush_check(8'hFF, "default clear colours after reset");

  // Check that the APB side kept its registers
  wait_cycles(20);
  expect_status(32'h100, 32'(model_load_error) << 8, "LOAD_LAST_ERROR after the core reset");
  for (int index = 0; index < 4; index++) begin
    apb_read(ADDR_FRAGMENTS + 12'(4 * index), value);
    if (value !== snapshot_before[index])
      error($sformatf("snapshot register %0d changed across the core reset: %h to %h", index,
                      snapshot_before[index], value));
  end
  check_shadows("after the core reset");
  check_counters("after reset");

  // Hold a set 1 commit pending across a second core reset
  for (int t = 0; t < 8; t++) states[t] = random_state();
  write_set(1, states, $urandom);
  block_pipeline(0);
  hold_frag = 1'b1;
  apb_write(ADDR_COMMIT, 1 << GROUP_SET1);
  wait_cycles(30);
  expect_status(32'h004, 32'h004, "set 1 commit waiting before the reset");
  core_reset_pulse(5, 0.7);
  flush_stop = 1'b0;
  wait_not_pending(1 << GROUP_SET1);
  for (int t = 0; t < 8; t++) active_state[1][t] = shadow_state[1][t];
  active_constant[1] = shadow_constant[1];
  hold_frag = 1'b0;
  $display("[%s] commit pending across the reset completed", test_name);
  send(make_command(OP_CLEAR, 8'hFF));
  for (int index = 0; index < 24; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 3, 0, 0, 15, 8'hFF, 1, random_colors()));
  flush_check(8'hFF, "set 1 copied after the reset");

  // Commit everything again and run normal traffic
  program_everything();
  queue_load(8'hFF);
  for (int index = 0; index < 24; index++) send(random_blend());
  flush_check(8'hFF, "traffic after recommit");

  // Pulse the core reset with test_mode high, which bypasses the synchronizers. The port is closed after
  // E1, one edge before the synchronized reset would close it, and can reopen after R1.
  hold_frag = 1'b1;
  wait_cycles(4);
  drive_test_mode = 1'b1;
  ->drive_update;
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b0;
  ->drive_update;
  @(posedge core_clk);
  #(0.25 * period_ns);
  if (frag_ready !== 1'b0) error($sformatf("frag_ready is %b after E1 with test_mode high", frag_ready));
  wait_cycles(2);
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b1;
  ->drive_update;
  repeat (2) @(posedge core_clk);
  #(0.25 * period_ns);
  if (frag_ready !== 1'b1) error($sformatf("frag_ready is %b after R2 with test_mode high", frag_ready));
  else $display("[%s] reset synchronizers bypassed with test_mode high", test_name);
  wait_cycles(8);
  drive_test_mode = 1'b0;
  ->drive_update;
  hold_frag = 1'b0;
  send(make_command(OP_CLEAR, 8'hFF));
  for (int index = 0; index < 12; index++) send(random_blend());
  flush_check(8'hFF, "traffic after the bypassed reset");
endtask

// APB reset

static task automatic test_apb_reset();
  logic [26:0] old_states [8], new_states [8];
  logic [31:0] old_constant, new_constant, value, snapshot_before [4];
  logic [31:0] probe_dest [8], probe_old [8], probe_new [8];
  logic [255:0] probe_colors;
  int probe_pixel, old_count, new_count;
  logic slverr;
  logic [31:0] clear_colors [8];

  for (int t = 0; t < 8; t++) begin
    old_states[t] = random_state();
    old_states[t][0] = 1'b1;
    new_states[t] = random_state();
    new_states[t][0] = 1'b1;
    new_states[t][26:23] = 4'hF;
  end
  old_constant = $urandom;
  new_constant = $urandom;
  program_sets(old_states, old_constant, old_states, old_constant);

  // Write the clear colours too, since the shadows have no reset and are checked across the reset
  for (int t = 0; t < 8; t++) clear_colors[t] = $urandom;
  write_clear(clear_colors);
  queue_load(8'hFF);
  for (int index = 0; index < 16; index++) send(random_blend());
  check_counters("before the APB reset");
  for (int index = 0; index < 4; index++) apb_read(ADDR_FRAGMENTS + 12'(4 * index), snapshot_before[index]);

  // Leave a set 0 commit waiting for the pipeline
  block_pipeline(4);
  write_set(0, new_states, new_constant);
  hold_frag = 1'b1;
  wait_cycles(2);
  frag_queue.delete();
  apb_write(ADDR_COMMIT, 1 << GROUP_SET0);
  wait_cycles(30);
  expect_status(32'h002, 32'h002, "set 0 commit waiting");

  // Assert the APB reset and let the core drain meanwhile
  $display("[%s] asserting apb_rst_n with a commit waiting", test_name);
  @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  repeat (2) @(posedge apb_clk);
  flush_stop = 1'b0;
  repeat (3) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;

  // Access the registers in the first cycle after the reset ends
  wait (apb_release_edges >= 3);
  @(negedge apb_clk);
  drive_apb_psel = 1'b1;
  drive_apb_penable = 1'b0;
  drive_apb_pwrite = 1'b0;
  drive_apb_paddr = ADDR_STATUS;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_penable = 1'b1;
  ->drive_update;
  if (apb_release_edges != 4) error($sformatf("APB access phase started after R%0d", apb_release_edges));
  if (apb_pready !== 1'b1) error("apb_pready low for an access ending at R5");
  value = apb_prdata;
  slverr = apb_pslverr;
  @(posedge apb_clk);
  #1.0;
  drive_apb_psel = 1'b0;
  drive_apb_penable = 1'b0;
  ->drive_update;
  if (slverr !== 1'b0 || value[4:1] !== 4'h0)
    error($sformatf("STATUS at R5 reads %h with pslverr %b, pending bits must be clear", value, slverr));
  else $display("[%s] STATUS read at R5: %h", test_name, value);
  check_shadows("after the APB reset");
  for (int index = 0; index < 4; index++) begin
    apb_read(ADDR_FRAGMENTS + 12'(4 * index), value);
    if (value !== snapshot_before[index])
      error($sformatf("snapshot register %0d changed across the APB reset: %h to %h", index,
                      snapshot_before[index], value));
  end

  // Find out whether the commit was applied or cancelled
  wait_idle();
  probe_pixel = 32 * 9 + 13;
  probe_colors = random_colors();
  for (int t = 0; t < 8; t++) begin
    probe_dest[t] = tile_pixel[t][probe_pixel];
    probe_old[t] = blend_pixel(old_states[t], old_constant, probe_colors[32*t +: 32], probe_dest[t]);
    probe_new[t] = blend_pixel(new_states[t], new_constant, probe_colors[32*t +: 32], probe_dest[t]);
    tile_known[t][probe_pixel] = 1'b0;
  end
  hold_frag = 1'b0;
  send(make_blend(6, 4, 0, 1, 1, 15, 8'hFF, 0, probe_colors));
  flush_seen.delete();
  flush_check(8'hFF, "probe of the cancelled or applied commit");
  old_count = 0;
  new_count = 0;
  for (int t = 0; t < 8; t++) begin
    logic [31:0] seen;
    seen = flush_seen[128 * t + 16 * 4 + 6][32 * 3 +: 32];
    if (seen === probe_old[t]) old_count++;
    if (seen === probe_new[t]) new_count++;
    tile_pixel[t][probe_pixel] = seen;
    tile_known[t][probe_pixel] = 1'b1;
  end
  if (old_count == 8) $display("[%s] commit cancelled by the APB reset", test_name);
  else if (new_count == 8) begin
    $display("[%s] commit applied whole before the APB reset took effect", test_name);
    for (int t = 0; t < 8; t++) active_state[0][t] = new_states[t];
    active_constant[0] = new_constant;
  end else error($sformatf("set 0 after the APB reset matches old state on %0d and new on %0d targets",
                           old_count, new_count));

  // Commit again and check that the handshake works
  expect_status(32'h01F, 32'h001, "idle after the APB reset");
  write_set(0, new_states, new_constant);
  commit_wait(1 << GROUP_SET0);
  for (int index = 0; index < 32; index++) send(random_blend());
  flush_check(8'hFF, "set 0 recommitted after the APB reset");

  // Leave a set 1 commit waiting behind a blocked FLUSH, then pulse the APB reset with test_mode high.
  // The bypassed reset clears the pending bit, and the core cancels the copy when the request falls.
  block_pipeline(0);
  for (int t = 0; t < 8; t++) new_states[t] = random_state();
  write_set(1, new_states, $urandom);
  apb_write(ADDR_COMMIT, 1 << GROUP_SET1);
  wait_cycles(30);
  expect_status(32'h004, 32'h004, "set 1 commit waiting");
  drive_test_mode = 1'b1;
  ->drive_update;
  @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  repeat (3) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;
  repeat (8) @(posedge apb_clk);
  drive_test_mode = 1'b0;
  ->drive_update;
  expect_status(32'h004, 32'h000, "an APB reset with test_mode high");
  flush_stop = 1'b0;
  wait_idle();
  for (int index = 0; index < 24; index++)
    send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(1, 0),
                    $urandom_range(1, 0), 15, 8'hFF, 1, random_colors()));
  flush_check(8'hFF, "set 1 kept after the cancelled commit");
endtask

// Latency

static task automatic test_latency();
  longint blend_edge;

  // Start from the reset state and one cleared target
  send(make_command(OP_CLEAR, 8'h01));
  wait_idle();
  wait_cycles(20);

  // Send one BLEND and a FLUSH right behind it
  accept_log.delete();
  flush_first_edge = -1;
  log_accepts = 1'b1;
  send(make_blend(3, 2, 0, 0, 1, 15, 8'h01, 0, random_colors()));
  send(make_command(OP_FLUSH, 8'h01));
  wait_idle();
  log_accepts = 1'b0;
  blend_edge = accept_log[0];
  $display("[%s] BLEND at A = %0d, FLUSH at A+%0d, first flush transfer at A+%0d", test_name, blend_edge,
           accept_log[1] - blend_edge, flush_first_edge - blend_edge);
  if (accept_log[1] != blend_edge + 1) error("FLUSH not accepted right behind the BLEND");
  if (flush_first_edge != blend_edge + 12)
    error($sformatf("first flush transfer at A+%0d, expected A+12", flush_first_edge - blend_edge));
  if (flush_first_edge > blend_edge + 14) error("first write later than the required 11 edges");

  // Send a LOAD right behind one BLEND
  accept_log.delete();
  load_ready_first_edge = -1;
  load_first_edge = -1;
  log_accepts = 1'b1;
  for (int index = 0; index < 128; index++)
    load_queue.push_back(stream_beat(index == 127, {$urandom, $urandom, $urandom, $urandom}));
  send(make_blend(5, 1, 0, 1, 0, 15, 8'h01, 0, random_colors()));
  send(make_command(OP_LOAD, 8'h01));
  wait_idle();
  log_accepts = 1'b0;
  blend_edge = accept_log[0];
  $display("[%s] BLEND at A, LOAD at A+%0d, ld_tready high from A+%0d", test_name, accept_log[1] - blend_edge,
           load_ready_first_edge - blend_edge);
  if (load_ready_first_edge < blend_edge + 10)
    error($sformatf("ld_tready high at A+%0d, before W+1 = A+10", load_ready_first_edge - blend_edge));

  // Send a 2x2 BLEND on eight targets and a FLUSH behind it
  queue_load(8'hFF);
  wait_idle();
  wait_cycles(20);
  accept_log.delete();
  flush_first_edge = -1;
  log_accepts = 1'b1;
  send(make_blend(7, 3, 3, 0, 0, 15, 8'hFF, 0, random_colors()));
  send(make_command(OP_FLUSH, 8'hFF));
  wait_idle();
  log_accepts = 1'b0;
  blend_edge = accept_log[0];
  $display("[%s] 2x2 BLEND on eight targets: first flush transfer at A+%0d", test_name,
           flush_first_edge - blend_edge);
  if (lanes == 4 && flush_first_edge != blend_edge + 19)
    error($sformatf("first flush transfer at A+%0d, expected A+19 (eight groups at LANES 4)",
                    flush_first_edge - blend_edge));
endtask

// Sustained workload

static task automatic test_workload();
  logic [26:0] set0 [8], set1 [8];
  longint total_ops, total_cycles, tile_ops, first_edge, last_write;

  for (int t = 0; t < 8; t++) begin
    set0[t] = make_state(1, 6, 7, 1, 7, 0, 0, 15);
    set1[t] = make_state(1, 1, 1, 1, 1, 0, 0, 15);
  end
  program_sets(set0, 32'h0, set1, 32'h0);
  load_always = 1'b1;
  flush_ready_pct = 100;
  frag_gap_pct = 0;
  total_ops = 0;
  total_cycles = 0;

  for (int tile = 0; tile < 8; tile++) begin
    queue_load(8'hFF);
    wait_idle();
    tile_ops = model_operations;
    accept_log.delete();
    log_accepts = 1'b1;
    flush_valid_first_edge = -1;

    // Queue four layers in quad raster order
    for (int layer = 0; layer < 4; layer++)
      for (int quad = 0; quad < 128; quad++) begin
        int pick, rate, sub_x, sub_y, footprint, coverage, mask;
        pick = $urandom_range(99, 0);
        rate = (pick < 60) ? 3 : (pick < 75) ? 1 : (pick < 90) ? 2 : 0;
        sub_x = $urandom_range(1, 0);
        sub_y = $urandom_range(1, 0);
        footprint = footprint_bits(rate, sub_x, sub_y);
        if ($urandom_range(99, 0) < 80) coverage = footprint;
        else do coverage = $urandom_range(15, 1) & footprint; while (coverage == 0);
        coverage |= $urandom_range(15, 0) & ~footprint;
        mask = ($urandom_range(99, 0) < 75) ? 8'hFF : four_targets();
        send(make_blend(quad % 16, quad / 16, rate, sub_x, sub_y, coverage, mask, $urandom_range(1, 0),
                        random_colors()));
      end
    send(make_command(OP_FLUSH, 8'hFF));
    wait_idle();
    log_accepts = 1'b0;

    first_edge = accept_log[0];
    last_write = flush_valid_first_edge - 2;
    tile_ops = model_operations - tile_ops;
    total_ops += tile_ops;
    total_cycles += last_write - first_edge;
    $display("[%s] tile %0d of 8: %0d operations in %0d cycles, lane use %0.1f%%", test_name, tile + 1,
             tile_ops, last_write - first_edge, 100.0 * tile_ops / (lanes * (last_write - first_edge)));
  end
  load_always = 1'b0;

  $display("FIGURE lane_busy_pct %0.2f", 100.0 * total_ops / (lanes * total_cycles));
  $display("FIGURE pixel_targets_per_cycle %0.3f", real'(total_ops) / total_cycles);
endtask

// Quad rate

static task automatic test_quad_rate();
  logic [26:0] states [8];
  int quads, settle, expected, fastest, slowest, interval;
  real per_quad;

  // Blend source over destination, so that every operation reads its word
  for (int t = 0; t < 8; t++) states[t] = make_state(1, 6, 7, 1, 7, 0, 0, 15);
  program_sets(states, 32'h0, states, 32'h0);
  send(make_command(OP_CLEAR, 8'hFF));
  wait_idle();

  // Stream fully covered 2x2 beats on eight targets along one quad row. A change of row can cut a group
  // short at a bank being written, and quad_x steps so that a pixel comes back only 16 beats later, far
  // outside the hazard window.
  quads = 40;
  settle = 8;
  accept_log.delete();
  log_accepts = 1'b1;
  for (int index = 0; index < quads; index++)
    send(make_blend(index % 16, 5, 3, 0, 0, 15, 8'hFF, index % 2, random_colors()));
  wait_idle();
  log_accepts = 1'b0;
  if (accept_log.size() != quads) begin
    error($sformatf("%0d of %0d quads accepted", accept_log.size(), quads));
    return;
  end

  // Time the beats after the skid buffer has filled
  expected = (32 + lanes - 1) / lanes;
  fastest = 1 << 30;
  slowest = 0;
  for (int index = settle + 1; index < quads; index++) begin
    interval = int'(accept_log[index] - accept_log[index - 1]);
    if (interval < fastest) fastest = interval;
    if (interval > slowest) slowest = interval;
  end
  per_quad = real'(accept_log[quads - 1] - accept_log[settle]) / (quads - 1 - settle);
  $display("[%s] LANES %0d: %0d quads in steady state, %0.2f cycles per quad (%0d to %0d), expected %0d",
           test_name, lanes, quads - 1 - settle, per_quad, fastest, slowest, expected);
  $display("FIGURE quad_cycles %0.2f", per_quad);
  $display("FIGURE quad_cycles_expected %0d", expected);
  if (fastest != expected || slowest != expected)
    error($sformatf("a fully covered quad on eight targets takes %0d to %0d cycles, expected ceil(32/%0d) = %0d",
                    fastest, slowest, lanes, expected));

  check_counters("quad stream");
  flush_check(8'hFF, "quad stream");
endtask
