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

  // Refuse to compare a load error that the model cannot tell, now that a beat can clear it
  if (mask[8] && !model_load_error_known) error($sformatf("bench model cannot tell LOAD_LAST_ERROR for %s", what));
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

// Snapshot the counters and compare the busy cycles added since the last snapshot
static task automatic expect_new_busy(input longint expected, input string what);
  logic [31:0] busy_before;
  busy_before = last_busy;
  check_counters(what);
  if (last_busy - busy_before != 32'(expected))
    error($sformatf("%s: %0d busy cycles counted, expected %0d", what, last_busy - busy_before, expected));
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

  // Check the ID and COMMIT read values, with REVISION in bits 7:4
  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID");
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
  check_id_decode();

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
  blend_saturate();
  saturate_lanes();
  for (int round = 0; round < 4; round++) blend_round(round);
  run_vectors();
endtask

// Source alpha saturate

// Blend alpha pairs around the switch of min(s_a, 255 - d_a), given as (s_a, d_a, colour factor), with code 14
// in each factor field and beside code 15, disabled blending, MIN, MAX, subtraction and write masks. Set 0
// blends the pairs in quad rows 0 and 1, set 1 in rows 4 and 5. Pairs 26 to 31 are random.
static task automatic blend_saturate();
  int pairs [26][3] = '{'{0, 0, 0}, '{0, 255, 0}, '{255, 0, 255}, '{255, 255, 0}, '{0, 128, 0}, '{128, 0, 128},
                        '{255, 128, 127}, '{128, 255, 0}, '{127, 127, 127}, '{0, 254, 0}, '{254, 0, 254},
                        '{200, 54, 200}, '{127, 128, 127}, '{128, 127, 128}, '{1, 254, 1}, '{254, 1, 254},
                        '{100, 155, 100}, '{200, 55, 200}, '{128, 128, 127}, '{1, 255, 0}, '{255, 1, 254},
                        '{129, 127, 128}, '{101, 155, 100}, '{200, 56, 199}, '{200, 100, 155}, '{60, 90, 60}};
  logic [7:0] source_alpha [32], dest_alpha [32];
  logic [26:0] set0 [8], set1 [8];
  logic [255:0] colors;
  logic [31:0] seen;
  stream_beat_t beat;
  int pair, checked;

  // Check the bench model against the factor table
  foreach (pairs[index])
    for (int channel = 0; channel < 4; channel++) begin
      logic [31:0] source, dest;
      logic [7:0] value, expected;
      source = {8'(pairs[index][0]), 24'($urandom)};
      dest = {8'(pairs[index][1]), 24'($urandom)};
      expected = (channel == 3) ? 8'd255 : 8'(pairs[index][2]);
      value = blend_factor(4'd14, channel, source, dest, $urandom);
      if (value !== expected)
        error($sformatf("bench model: code 14 on channel %0d with s_a %0d, d_a %0d gives %0d, expected %0d", channel,
                        pairs[index][0], pairs[index][1], value, expected));
      if (blend_factor(4'd15, channel, source, dest, $urandom) !== 8'd0)
        error($sformatf("bench model: code 15 on channel %0d is not ZERO", channel));
    end

  // Draw the random pairs
  for (pair = 0; pair < 32; pair++) begin
    source_alpha[pair] = (pair < 26) ? 8'(pairs[pair][0]) : 8'($urandom);
    dest_alpha[pair] = (pair < 26) ? 8'(pairs[pair][1]) : 8'($urandom);
  end

  // Program code 14 in each field, beside code 15 and with the rules that ignore factors
  set0[0] = make_state(1, 14, 0, 1, 0, 0, 0, 15);
  set0[1] = make_state(1, 0, 14, 0, 1, 0, 0, 15);
  set0[2] = make_state(1, 1, 0, 14, 0, 0, 0, 15);
  set0[3] = make_state(1, 0, 1, 0, 14, 0, 0, 15);
  set0[4] = make_state(1, 14, 14, 14, 14, 0, 0, 15);
  set0[5] = make_state(1, 15, 1, 1, 15, 0, 0, 15);
  set0[6] = make_state(1, 1, 15, 15, 1, 0, 0, 15);
  set0[7] = make_state(1, 14, 1, 14, 7, 0, 0, 15);
  set1[0] = make_state(0, 14, 14, 14, 14, 0, 0, 15);
  set1[1] = make_state(0, 14, 14, 14, 14, 0, 0, 5);
  set1[2] = make_state(1, 14, 14, 14, 14, 3, 4, 15);
  set1[3] = make_state(1, 14, 14, 14, 14, 4, 3, 15);
  set1[4] = make_state(1, 14, 9, 14, 9, 0, 0, 10);
  set1[5] = make_state(1, 1, 14, 1, 14, 0, 0, 7);
  set1[6] = make_state(1, 14, 4, 14, 4, 1, 2, 15);
  set1[7] = make_state(1, 15, 15, 15, 15, 0, 0, 15);
  program_sets(set0, $urandom, set1, $urandom);

  // Load destinations with each pair's alpha and white, random and black colour channels
  for (int t = 0; t < 8; t++)
    for (int index = 0; index < 128; index++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      if (index % 64 < 32) begin
        pair = index % 64;
        beat.data[31:0] = {dest_alpha[pair], 24'hFF_FFFF};
        beat.data[63:56] = dest_alpha[pair];
        beat.data[95:64] = {dest_alpha[pair], 24'h0};
        beat.data[127:120] = dest_alpha[pair];
      end
      beat.last = (index == 127);
      load_queue.push_back(beat);
    end
  send(make_command(OP_LOAD, 8'hFF));

  // Blend each pair on both sets, with a white red channel in the source
  for (int set = 0; set < 2; set++)
    for (pair = 0; pair < 32; pair++) begin
      for (int t = 0; t < 8; t++) colors[32*t +: 32] = {source_alpha[pair], 16'($urandom), 8'hFF};
      send(make_blend(pair % 16, 4 * set + pair / 16, 3, 0, 0, 15, 8'hFF, set, colors));
    end
  flush_seen.delete();
  flush_check(8'hFF, "source alpha saturate");

  // Check the four fields and code 15 on the design's own output, at the white pixel of each quad
  checked = 0;
  for (pair = 0; pair < 32; pair++) begin
    logic [7:0] factor;
    factor = (pair < 26) ? 8'(pairs[pair][2]) : blend_factor(4'd14, 0, {source_alpha[pair], 24'h0},
                                                             {dest_alpha[pair], 24'h0}, 32'h0);
    for (int t = 0; t < 4; t++) begin
      logic [7:0] value, expected;
      seen = flush_seen[128 * t + pair][31:0];
      value = (t < 2) ? seen[7:0] : seen[31:24];
      expected = (t < 2) ? factor : (t == 2) ? source_alpha[pair] : dest_alpha[pair];
      if (value !== expected)
        error($sformatf("code 14 in field %0d with s_a %0d, d_a %0d: result %0d, expected %0d", t,
                        source_alpha[pair], dest_alpha[pair], value, expected));
    end
    if (flush_seen[128 * 7 + 64 + pair][127:0] !== 128'h0)
      error($sformatf("code 15 in every field with s_a %0d, d_a %0d: result %h, expected ZERO", source_alpha[pair],
                      dest_alpha[pair], flush_seen[128 * 7 + 64 + pair][127:0]));
    checked++;
  end
  $display("[%s] code 14 in each field and code 15 checked on %0d alpha pairs", test_name, checked);
endtask

// Code 14 in lane streams

// Give the lane targets of a stream, one word each, so that every beat is one group
static function automatic int stream_width();
  return (lanes < 4) ? lanes : 4;
endfunction

// Give the pixel of one beat of a stream in pixel set 0 to 3. A beat and the beat six behind it fall in
// banks four apart, so no group meets the write of the group issued six cycles before it.
static function automatic int stream_pixel(input int index, input int pixel_set);
  return 32 * (pixel_set + 4 * ((index / 6) % 2) + 8 * ((index / 32) % 2)) + index % 32;
endfunction

// Give the pixel of one beat of a stream cut into bursts of ten, for a beat on a repeated pixel that
// follows beat 5 of burst b and repeats beat 5 - b mod 6. That beat and the beats after it lie in banks
// four away from the other beats of the burst, so the repeat meets no write but that of its own pixel.
static function automatic int burst_pixel(input int index, input int pixel_set);
  bit far;
  far = index % 10 >= 6 || index % 10 == 5 - (index / 10) % 6;
  return 32 * (pixel_set + 4 * int'(far) + 8 * ((index / 32) % 2)) + index % 32;
endfunction

// Give the pixel of a 1x1 beat
static function automatic int beat_pixel(input logic [287:0] beat);
  return 32 * (2 * int'(beat[278:276]) + int'(beat[271])) + 2 * int'(beat[275:272]) + int'(beat[270]);
endfunction

// Give the carry of s_a + d_a wanted for a beat and lane. Lanes 1 and 2 run opposite to lanes 0 and 3,
// and the phase turns over every 32 beats.
static function automatic bit stream_carry(input int index, input int lane);
  return 1'((index + int'(lane == 1 || lane == 2) + index / 32) % 2);
endfunction

// Give the blend-state set of a beat, mostly code 14 with single and paired beats of other codes
static function automatic int stream_set(input int index);
  logic [15:0] pattern;
  pattern = 16'b0010_0110_0101_0000;
  return pattern[index % 16];
endfunction

// Pick (s_a, d_a) with s_a + d_a above 255 or not, from the edges and a few ordinary values
static function automatic void alpha_pair(input int index, input bit carry, output logic [7:0] source_alpha,
                                          output logic [7:0] dest_alpha);
  int above [12][2] = '{'{200, 56}, '{255, 255}, '{1, 255}, '{255, 1}, '{128, 128}, '{129, 127}, '{100, 156},
                        '{56, 200}, '{254, 2}, '{200, 200}, '{156, 100}, '{127, 129}};
  int below [12][2] = '{'{200, 55}, '{0, 0}, '{0, 255}, '{255, 0}, '{127, 128}, '{128, 127}, '{200, 54},
                        '{1, 254}, '{100, 155}, '{55, 200}, '{0, 128}, '{254, 1}};
  source_alpha = 8'(carry ? above[index % 12][0] : below[index % 12][0]);
  dest_alpha = 8'(carry ? above[index % 12][1] : below[index % 12][1]);
endfunction

// Pick s_a for a known d_a, half the time at the edge sum of 256 or 255. A d_a of 0 cannot carry.
static function automatic logic [7:0] source_alpha_for(input logic [7:0] dest_alpha, input bit carry);
  if (carry && dest_alpha == 0) return 8'd255;
  if (carry && $urandom_range(1, 0) == 0) return 8'(256 - int'(dest_alpha));
  if (carry) return 8'(256 - int'(dest_alpha) + $urandom_range(int'(dest_alpha) - 1, 0));
  if ($urandom_range(1, 0) == 0) return 8'(255 - int'(dest_alpha));
  return 8'($urandom_range(255 - int'(dest_alpha), 0));
endfunction

// Build a 1x1 beat on the lane targets with a white red and a black green source channel
static function automatic logic [287:0] lane_beat(input int pixel, input int set, input logic [7:0] source_alpha [4]);
  logic [255:0] colors;
  int x, y;
  colors = random_colors();
  for (int t = 0; t < stream_width(); t++) colors[32*t +: 32] = {source_alpha[t], 8'($urandom), 16'h00FF};
  x = pixel % 32;
  y = pixel / 32;
  return make_blend(x / 2, y / 2, 0, x % 2, y % 2, $urandom_range(15, 0) | (1 << (2 * (y % 2) + x % 2)),
                    (1 << stream_width()) - 1, set, colors);
endfunction

// Give a destination with a black red and a white green channel
static function automatic logic [31:0] lane_destination(input logic [7:0] dest_alpha);
  return {dest_alpha, 8'($urandom), 16'hFF00};
endfunction

// Program set 0 with code 14 in the colour fields of each lane target, alone and together, and set 1
// with the codes that equal one candidate of the minimum (6 and 9) and with code 15
static task automatic program_stream_sets(output logic [26:0] set0 [8], output logic [26:0] set1 [8],
                                          output logic [31:0] constant);
  for (int t = 0; t < 8; t++) begin
    set0[t] = random_state();
    set1[t] = random_state();
  end
  set0[0] = make_state(1, 14, 0, 14, 0, 0, 0, 15);
  set0[1] = make_state(1, 0, 14, 0, 14, 0, 0, 15);
  set0[2] = make_state(1, 14, 14, 14, 14, 0, 0, 15);
  set0[3] = make_state(1, 14, 9, 1, 7, 2, 0, 15);
  set1[0] = make_state(1, 6, 0, 1, 0, 0, 0, 15);
  set1[1] = make_state(1, 0, 9, 0, 1, 0, 0, 15);
  set1[2] = make_state(1, 9, 6, 1, 1, 0, 0, 15);
  set1[3] = make_state(1, 15, 7, 15, 7, 0, 0, 15);
  constant = $urandom;
  program_sets(set0, constant, set1, constant);
endtask

// Load the lane targets from an image
static task automatic load_image(input logic [31:0] image [4][512]);
  stream_beat_t beat;
  for (int t = 0; t < stream_width(); t++)
    for (int index = 0; index < 128; index++) begin
      for (int slot = 0; slot < 4; slot++) beat.data[32*slot +: 32] = image[t][quad_pixel(index, slot)];
      beat.last = index == 127;
      load_queue.push_back(beat);
    end
  send(make_command(OP_LOAD, (1 << stream_width()) - 1));
  wait_idle();
endtask

// Fill the lane targets of an image with random pixels
static function automatic void random_image(output logic [31:0] image [4][512]);
  for (int t = 0; t < 4; t++)
    for (int pixel = 0; pixel < 512; pixel++) image[t][pixel] = $urandom;
endfunction

// Draw the alpha pairs of stream beats first to first + count - 1 in one pixel set, and put their
// destinations in the image
static function automatic void draw_stream(input int first, input int count, input int pixel_set, input bit bursts,
                                           inout logic [31:0] image [4][512], output logic [287:0] beats [$]);
  logic [7:0] source_alpha [4], dest_alpha;
  int pixel;
  beats.delete();
  for (int index = first; index < first + count; index++) begin
    pixel = bursts ? burst_pixel(index, pixel_set) : stream_pixel(index, pixel_set);
    for (int t = 0; t < 4; t++) begin
      alpha_pair(index / 2 + 5 * t, stream_carry(index, t), source_alpha[t], dest_alpha);
      image[t][pixel] = lane_destination(dest_alpha);
    end
    beats.push_back(lane_beat(pixel, stream_set(index), source_alpha));
  end
endfunction

// Count the pairs of groups in one lane where a carry or flag left over from the first would spoil the
// second: code 14 twice with the carry flipped, and a change of set with the carry set
static function automatic void count_neighbours(input logic [287:0] beats [$], input logic [31:0] image [4][512],
                                                output int flips, output int others);
  bit carry, previous_carry;
  int set, previous_set;
  flips = 0;
  others = 0;
  for (int t = 0; t < stream_width(); t++)
    foreach (beats[index]) begin
      set = beats[index][279];
      carry = (int'(beats[index][32*t + 24 +: 8]) + int'(image[t][beat_pixel(beats[index])][31:24])) > 255;
      if (index > 0 && set == 0 && previous_set == 0 && carry != previous_carry) flips++;
      if (index > 0 && set != previous_set && carry) others++;
      previous_carry = carry;
      previous_set = set;
    end
endfunction

// Stream code-14 beats one group a cycle through the same lanes, with s_a + d_a above and at or below 255
// in turn, and other codes in the neighbouring groups. The flush behind them is checked against the model
// and timed against the issue plan, which must show no stall and no split group.
static task automatic saturate_lanes();
  logic [26:0] set0 [8], set1 [8];
  logic [31:0] constant, image [4][512];
  logic [287:0] beats [$];
  longint first_transfer, last_read;
  int stalls, flips, others;

  program_stream_sets(set0, set1, constant);
  random_image(image);
  draw_stream(0, 64, 0, 1'b0, image, beats);
  load_image(image);
  count_neighbours(beats, image, flips, others);

  // Stream the beats with a FLUSH of the lane targets behind them
  send_and_flush(beats, (1 << stream_width()) - 1, first_transfer);
  plan_issue(beats, accept_log, stalls, last_read);
  for (int index = 1; index < beats.size(); index++)
    if (accept_log[index] != accept_log[0] + index) begin
      error($sformatf("lane stream: beat %0d accepted at A+%0d, expected one beat a cycle", index,
                      accept_log[index] - accept_log[0]));
      break;
    end
  if (stalls != 0) error($sformatf("lane stream: the plan has %0d stall cycles, expected none", stalls));
  if (first_transfer != last_read + 9)
    error($sformatf("lane stream: first flush transfer %0d edges after the last beat, expected %0d",
                    first_transfer - accept_log[beats.size() - 1], last_read + 9 - accept_log[beats.size() - 1]));
  $display("[%s] code 14 in %0d lanes flushed and checked: %0d pairs with the carry flipped, %0d changes of set %s",
           test_name, stream_width(), flips, others, "with the carry set");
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
  int count, stride, cursor, batch, mismatches, saturate;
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
  saturate = 0;
  for (cursor = 0; cursor < count; cursor++) begin
    int vector;
    vector = cursor * stride;
    if (tile_pixel[vector_target[cursor]][vector_pixel[cursor]] !== vector_expected[vector]) mismatches++;
    if (state_uses_saturate(vector_state[vector])) saturate++;
  end
  if (mismatches != 0) error($sformatf("%0d blended vectors differ from the reference in the model", mismatches));
  flush_check(8'hFF, $sformatf("%0d vectors in %0d commits, %0d of them with code 14", count, batch_end.size(),
                               saturate));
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

  // Check that the random states blended with code 14
  $display("[%s] %0d operations blended with code 14", test_name, model_saturate_operations);
  if (model_saturate_operations == 0) error("no operation of the random states blended with code 14");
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
  saturate_stalls();
  split_word_ages();
  long_stall_count();
endtask

// Stall count past bit 17

// Send batches of 1x1 beats on one pixel, in which each beat stalls behind the one ahead, until the plan
// has added more than 2^17 stall cycles. STALL_CYCLES then has bit 17 set, which no other case reaches.
static task automatic long_stall_count();
  logic [287:0] beats [$];
  longint last_read;
  int stalls, planned_stalls, batches;

  check_counters("before the long run of stalls");
  planned_stalls = 0;
  batches = 0;
  while (planned_stalls <= 32'h20000) begin
    beats.delete();
    for (int index = 0; index < 64; index++)
      beats.push_back(make_blend(7, 3, 0, 1, 0, 15, 8'h10, index % 2, random_colors()));
    accept_log.delete();
    log_accepts = 1'b1;
    foreach (beats[index]) send(beats[index]);
    wait_idle();
    log_accepts = 1'b0;

    // Let the last two beats write, since the next batch would stall behind them
    wait_cycles(16);
    plan_issue(beats, accept_log, stalls, last_read);
    planned_stalls += stalls;
    batches++;
  end
  $display("[%s] %0d batches of 64 beats on one pixel: %0d stall cycles planned", test_name, batches, planned_stalls);
  expect_new_stalls(planned_stalls, "beats on one pixel past bit 17 of STALL_CYCLES");
  flush_check(8'h10, "one pixel blended on itself");
endtask

// Split words at every history age

// Blend one pixel of a word and the other pixel of the same word 1 to 5 cycles later, in every bank and with
// either pixel first. The second write reads the word before the first one lands, so W takes the first pixel
// from its own word at distance 1 and from history entries 1 to 4 at distances 2 to 5. Blending is off, so
// the first pixel is its source colour, which the second round inverts to show every bit at 0 and at 1.
static task automatic split_word_ages();
  logic [26:0] copy [8];
  logic [255:0] first_colors [8][2][6];
  logic [287:0] beats [$];
  int t, y;

  for (int target = 0; target < 8; target++) copy[target] = make_state(0, 1, 0, 1, 0, 0, 0, 15);
  program_sets(copy, $urandom, copy, $urandom);
  for (int bank = 0; bank < 8; bank++)
    for (int first = 0; first < 2; first++)
      for (int distance = 1; distance <= 5; distance++) first_colors[bank][first][distance] = random_colors();

  for (int round = 0; round < 2; round++) begin
    for (int bank = 0; bank < 8; bank++)
      for (int first = 0; first < 2; first++)
        for (int distance = 1; distance <= 5; distance++) begin
          // Pick a word of the bank
          t = (bank + distance) % 8;
          y = (bank - t + 8) % 8 + 8 * first;
          beats.delete();
          beats.push_back(make_blend(bank, y / 2, 0, first, y % 2, 15, 1 << t, 0,
                                     (round == 0) ? first_colors[bank][first][distance]
                                                  : ~first_colors[bank][first][distance]));
          for (int index = 1; index < distance; index++)
            beats.push_back(make_blend(12, 7, 3, 0, 0, 15, 8'h00, 0, random_colors()));
          beats.push_back(make_blend(bank, y / 2, 0, 1 - first, y % 2, 15, 1 << t, 1, random_colors()));

          // Send the case and check the distance
          accept_log.delete();
          log_accepts = 1'b1;
          foreach (beats[index]) send(beats[index]);
          wait_idle();
          log_accepts = 1'b0;
          if (accept_log.size() != distance + 1 || accept_log[distance] - accept_log[0] != distance)
            error($sformatf("split word in bank %0d at distance %0d: the second pixel was not accepted %0d edges after the first",
                            bank, distance, distance));
        end
    flush_check(8'hFF, $sformatf("split words at every history age, round %0d", round));
  end
endtask

// Code 14 across stalls

// Hold code-14 groups on a same-pixel hazard while the code-14 groups ahead of them stand in I to B3, and
// let more code-14 groups follow in the same lanes once the stall ends. Each burst blends six beats on new
// pixels, then one on the pixel of the beat d = 1 to 6 back, then four more on new pixels. Below 6 the
// scheduler stalls for 6 - d cycles on the hazard and one more on the write that ends it, and at 6 the
// expander sends a bubble. The beat on the repeated pixel takes the carry opposite to the group just
// ahead of it in each lane.
static task automatic saturate_stalls();
  logic [26:0] set0 [8], set1 [8];
  logic [31:0] constant, image [4][512], result;
  logic [287:0] beats [$], more [$], burst [$];
  logic [7:0] source_alpha [4];
  longint first_transfer, last_read;
  int first, pixel, ahead, stalls, planned_stalls, set;
  bit carry;

  program_stream_sets(set0, set1, constant);
  random_image(image);
  draw_stream(0, 60, 2, 1'b1, image, beats);
  draw_stream(60, 60, 3, 1'b1, image, more);
  foreach (more[index]) beats.push_back(more[index]);
  load_image(image);
  check_counters("before the code-14 bursts");

  planned_stalls = 0;
  for (int round = 0; round < 2; round++)
    for (int distance = 1; distance <= 6; distance++) begin
      first = 10 * (6 * round + distance - 1);

      // Blend the repeated pixel on the result of the earlier beat
      pixel = beat_pixel(beats[first + 6 - distance]);
      set = beats[first + 6 - distance][279];
      ahead = beat_pixel(beats[first + 5]);
      for (int t = 0; t < stream_width(); t++) begin
        result = blend_pixel((set == 0) ? set0[t] : set1[t], constant, beats[first + 6 - distance][32*t +: 32],
                             image[t][pixel]);
        carry = (int'(beats[first + 5][32*t + 24 +: 8]) + int'(image[t][ahead][31:24])) > 255;
        source_alpha[t] = source_alpha_for(result[31:24], !carry);
      end
      burst.delete();
      for (int index = 0; index < 10; index++) begin
        burst.push_back(beats[first + index]);
        if (index == 5) burst.push_back(lane_beat(pixel, 0, source_alpha));
      end

      // Send the burst with a FLUSH of target 0 behind it, and time it against the plan
      send_and_flush(burst, 8'h01, first_transfer);
      plan_issue(burst, accept_log, stalls, last_read);
      planned_stalls += stalls;
      if (first_transfer != last_read + 9)
        error($sformatf("code 14 on a pixel %0d back: first flush transfer at A+%0d, expected A+%0d", distance,
                        first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
      if (stalls != ((distance < 6) ? 7 - distance : 0))
        error($sformatf("code 14 on a pixel %0d back: the plan has %0d stall cycles, expected %0d", distance, stalls,
                        (distance < 6) ? 7 - distance : 0));
      $display("[%s] code 14 on a pixel %0d back, round %0d: %0d stall cycles planned", test_name, distance,
               round, stalls);
    end
  expect_new_stalls(planned_stalls, "code-14 bursts");
  flush_check((1 << stream_width()) - 1, "code 14 across stalls and bubbles");
endtask

// Bank conflicts

// Give the target at which row 1 of a beat starts
static function automatic int row1_first();
  if (lanes == 5) return 7;
  if (lanes == 3) return 3;
  return 0;
endfunction

// List the operations of a BLEND in issue order, each as its pixel {t, y, x}
static function automatic void issue_order(input logic [287:0] beat, output int pixels [$]);
  int t;
  pixels.delete();
  for (int dy = 0; dy < 2; dy++)
    for (int step = 0; step < 8; step++) begin
      t = ((dy == 1) ? row1_first() + step : step) % 8;
      for (int dx = 0; dx < 2; dx++)
        if (beat[256 + t] && beat[264 + 2*dy + dx] && in_footprint(beat[269:268], beat[270], beat[271], dx, dy))
          pixels.push_back(t << 9 | (2 * int'(beat[278:276]) + dy) << 5 | (2 * int'(beat[275:272]) + dx));
    end
endfunction

static function automatic int pixel_bank(input int pixel);
  return ((pixel >> 9) + (pixel >> 5 & 15)) % 8;
endfunction

// Plan the groups of BLEND beats accepted at the given edges from the issue order, the bank skip and the
// stall rule, and give the stall cycles and the read edge of the last group with operations
static function automatic void plan_issue(input logic [287:0] beats [$], input longint accepts [$],
                                          output int stalls, output longint last_read);
  int remaining [$], group [$], kept [$], read_pixels [$];
  longint read_edges [$];
  longint formed, entered, issued, read_edge;
  int written, bank, words, bank_word [8];
  bit new_word, closed, blocked;

  stalls = 0;
  last_read = -1;
  entered = -100;
  issued = -100;
  foreach (beats[index]) begin
    issue_order(beats[index], remaining);
    do begin
      // Form the group two cycles ahead of its read, passing over the banks that W writes in that cycle and
      // closing at the first operation that does not fit
      formed = (accepts[index] + 1 > entered) ? accepts[index] + 1 : entered;
      written = 0;
      foreach (read_pixels[op])
        if (read_edges[op] == formed - 4) written |= 1 << pixel_bank(read_pixels[op]);
      group.delete();
      kept.delete();
      for (int b = 0; b < 8; b++) bank_word[b] = -1;
      words = 0;
      closed = 1'b0;
      foreach (remaining[op]) begin
        bank = pixel_bank(remaining[op]);
        new_word = bank_word[bank] != remaining[op] >> 1;
        if (!written[bank] && (group.size() == lanes || (new_word && (words == 4 || bank_word[bank] >= 0))))
          closed = 1'b1;
        if (closed || written[bank]) begin
          kept.push_back(remaining[op]);
          continue;
        end
        group.push_back(remaining[op]);
        if (new_word) words++;
        bank_word[bank] = remaining[op] >> 1;
      end
      remaining = kept;

      // Hold it in X2 while a group in I to B3 writes one of its pixels or W writes one of its banks
      entered = (formed + 1 > issued) ? formed + 1 : issued;
      read_edge = entered + 1;
      do begin
        blocked = 1'b0;
        foreach (group[op])
          foreach (read_pixels[earlier])
            if ((read_pixels[earlier] == group[op] && read_edges[earlier] >= read_edge - 5 &&
                 read_edges[earlier] < read_edge) ||
                (pixel_bank(read_pixels[earlier]) == pixel_bank(group[op]) && read_edges[earlier] == read_edge - 6))
              blocked = 1'b1;
        if (blocked) read_edge++;
      end while (blocked);
      stalls += int'(read_edge - entered - 1);
      issued = read_edge;
      foreach (group[op]) begin
        read_pixels.push_back(group[op]);
        read_edges.push_back(read_edge);
      end
      if (group.size() > 0) last_read = read_edge;
    end while (remaining.size() > 0);
  end
endfunction

// Give a BLEND with a random shape, coverage and mask on one quad, with at least one operation
static function automatic logic [287:0] shaped_blend(input int quad_x, input int quad_y);
  logic [287:0] beat;
  do
    beat = make_blend(quad_x, quad_y, $urandom_range(3, 0), $urandom_range(1, 0), $urandom_range(1, 0),
                      $urandom_range(15, 1), $urandom_range(255, 1), $urandom_range(1, 0), random_colors());
  while (count_ops(beat) == 0);
  return beat;
endfunction

static task automatic test_banks();
  logic [26:0] set0 [8], set1 [8];
  logic [287:0] beats [$];
  longint first_transfer, expected_transfer, last_read, total;
  int quad, stalls, planned_stalls;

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

  // Write bank 2 for target 0, then read bank 2 for target 1 behind 0 to 7 empty beats. At spacing 5 the
  // read is planned for the cycle of the write, so the expander sends a bubble instead and the FLUSH behind
  // moves from 12 to 13 edges after the read's beat. Nothing stalls.
  planned_stalls = 0;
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
    plan_issue(beats, accept_log, stalls, last_read);
    planned_stalls += stalls;
    expected_transfer = last_read + 9;
    if (first_transfer != expected_transfer)
      error($sformatf("spacing %0d: first flush transfer %0d edges after the read, expected %0d", spacing,
                      first_transfer - accept_log[spacing + 1], expected_transfer - accept_log[spacing + 1]));
  end
  expect_new_stalls(planned_stalls, "read after a write in its bank");
  $display("[%s] reads behind writes in their bank: %0d stall cycles, as planned", test_name, planned_stalls);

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

  // Repeat one pixel behind 0 to 7 empty beats, on every bank. A group that reads the pixel is held by
  // the same-pixel hazard and then by a bank conflict with the write that ends it, so it reads 10 edges
  // after the first beat unless planned later. At odd gaps the second beat also takes the other pixel and
  // a second target. At LANES 3 that needs two groups, and for t = 7 the first one holds target 0 and only
  // the other pixel of target 7, which goes ahead, so the pixel's group comes one cycle later and stalls
  // one cycle less. The plan gives 6 + 5 + 4 + 3 + 2 stall cycles at every other target and LANES.
  for (int t = 0; t < 8; t++) begin
    planned_stalls = 0;
    for (int gap = 0; gap <= 7; gap++) begin
      beats.delete();
      beats.push_back(make_blend(5, 2, 0, 1, 0, 15, 1 << t, 0, random_colors()));
      for (int index = 0; index < gap; index++)
        beats.push_back(make_blend(9, 6, 3, 0, 0, 15, 8'h00, 1, random_colors()));
      beats.push_back(make_blend(5, 2, 1, 0, 0, (gap % 2) ? 15 : 2, (1 << t) | (1 << ((t + 1) % 8)), gap % 2,
                                 random_colors()));
      send_and_flush(beats, 1 << t, first_transfer);
      plan_issue(beats, accept_log, stalls, last_read);
      planned_stalls += stalls;
      expected_transfer = last_read + 9;
      if (first_transfer != expected_transfer)
        error($sformatf("target %0d behind %0d empty beats: first flush transfer at A+%0d, expected A+%0d", t, gap,
                        first_transfer - accept_log[0], expected_transfer - accept_log[0]));
    end
    expect_new_stalls(planned_stalls, $sformatf("same pixel of target %0d behind 0 to 7 empty beats", t));
    $display("[%s] target %0d: %0d stall cycles planned over gaps 0 to 7", test_name, t, planned_stalls);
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

  // Time lone beats of random shape and mask against the plan, which checks how every group after the
  // first is packed
  for (int index = 0; index < 160; index++) begin
    beats.delete();
    beats.push_back(shaped_blend($urandom_range(15, 0), $urandom_range(7, 0)));
    send_and_flush(beats, 8'h01, first_transfer);
    plan_issue(beats, accept_log, stalls, last_read);
    if (last_read >= 0 && first_transfer != last_read + 9)
      error($sformatf("lone beat %0d (mask %b, rate %0d, coverage %b): first flush transfer at A+%0d, expected A+%0d",
                      index, beats[0][263:256], beats[0][269:268], beats[0][267:264],
                      first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
  end
  $display("[%s] 160 lone beats of random shape timed as planned", test_name);

  // Time one pixel column of a quad on every mask of five or more targets, where the groups after the first
  // hold one-pixel words of both rows
  for (int mask = 1; mask < 256; mask++) begin
    if ($countones(mask[7:0]) < 5) continue;
    for (int sub_x = 0; sub_x < 2; sub_x++) begin
      beats.delete();
      beats.push_back(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 2, sub_x, 0, 15, mask, sub_x,
                                 random_colors()));
      send_and_flush(beats, 8'h01, first_transfer);
      plan_issue(beats, accept_log, stalls, last_read);
      if (first_transfer != last_read + 9)
        error($sformatf("column %0d on mask %b: first flush transfer at A+%0d, expected A+%0d", sub_x, mask[7:0],
                        first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
    end
  end
  $display("[%s] one pixel column on every mask of five or more targets timed as planned", test_name);

  // Write the bank of one row-0 word of a full row four to six cycles before the beat's first group
  // issues, so that the first group skips that word and a later group starts with it
  for (int t = 0; t < 8; t++)
    for (int spacing = 4; spacing <= 6; spacing++) begin
      beats.delete();
      beats.push_back(make_blend(0, 1, 0, 0, 0, 15, 1 << t, 0, random_colors()));
      for (int index = 0; index < spacing; index++)
        beats.push_back(make_blend(4, 4, 3, 0, 0, 15, 8'h00, 0, random_colors()));
      beats.push_back(make_blend(5, 1, 0, 0, 0, 15, 8'hFF, 1, random_colors()));
      send_and_flush(beats, 8'h01, first_transfer);
      plan_issue(beats, accept_log, stalls, last_read);
      if (first_transfer != last_read + 9)
        error($sformatf("row skipping target %0d at spacing %0d: first flush transfer at A+%0d, expected A+%0d", t,
                        spacing, first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
    end
  $display("[%s] full rows behind a write to one of their banks timed as planned", test_name);

  // Hold a group on a pixel of target t + 4 written just before, while a beat between them writes the bank
  // and column of the group's word of target t at quad row 5. That beat is read two to five cycles after
  // the first, so it stands in each of I to B2 when the hold ends. Only the same pixel may hold the group.
  check_counters("before the held groups");
  planned_stalls = 0;
  for (int t = 0; t < 8; t++)
    for (int gap = 1; gap <= 4; gap++)
      for (int dx = 0; dx < 2; dx++) begin
        beats.delete();
        beats.push_back(make_blend(3, 1, 0, dx, 0, 15, 1 << ((t + 4) % 8), 0, random_colors()));
        for (int index = 0; index < gap; index++)
          beats.push_back(make_blend(4, 4, 3, 0, 0, 15, 8'h00, 0, random_colors()));
        beats.push_back(make_blend(3, 5, 0, dx, 0, 15, 1 << t, 0, random_colors()));
        beats.push_back(make_blend(3, 1, 0, dx, 0, 15, (1 << t) | (1 << ((t + 4) % 8)), 1, random_colors()));
        send_and_flush(beats, 8'h01, first_transfer);
        plan_issue(beats, accept_log, stalls, last_read);
        planned_stalls += stalls;
        if (first_transfer != last_read + 9)
          error($sformatf("group held on target %0d behind a gap of %0d, column %0d: first flush transfer at A+%0d, expected A+%0d",
                          (t + 4) % 8, gap, dx, first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
      end
  expect_new_stalls(planned_stalls, "groups held on one pixel");
  $display("[%s] groups held on one pixel next to writes at another address: %0d stall cycles planned", test_name,
           planned_stalls);

  // Send bursts on quad rows 1 and 5 of one column, which share every bank at other addresses, so that
  // held groups meet writes of the same bank and pixel column at another address
  check_counters("before the bursts");
  planned_stalls = 0;
  for (int burst = 0; burst < 120; burst++) begin
    beats.delete();
    for (int index = 0; index < 5; index++)
      beats.push_back(shaped_blend(3 + $urandom_range(1, 0), ($urandom_range(1, 0) == 0) ? 1 : 5));
    send_and_flush(beats, 8'h01, first_transfer);
    plan_issue(beats, accept_log, stalls, last_read);
    planned_stalls += stalls;
    if (last_read >= 0 && first_transfer != last_read + 9)
      error($sformatf("burst %0d: first flush transfer at A+%0d, expected A+%0d", burst,
                      first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
  end
  expect_new_stalls(planned_stalls, "bursts on rows that share banks");
  $display("[%s] 120 bursts on rows 1 and 5: %0d stall cycles planned", test_name, planned_stalls);
  flush_check(8'hFF, "lone beats and bursts");
  check_counters("end");
  column_sweeps();
endtask

// Hazards and bank skips swept over every bank, column and mask

static task automatic column_sweeps();
  logic [287:0] beats [$];
  longint first_transfer, last_read;
  int stalls, planned_stalls, reopen;
  bit measured;

  // Repeat the same pixel on the even column, where the second beat takes the pixel alone at even gaps
  for (int t = 0; t < 8; t++) begin
    planned_stalls = 0;
    for (int gap = 0; gap <= 7; gap++) begin
      beats.delete();
      beats.push_back(make_blend(5, 2, 0, 0, 0, 15, 1 << t, 0, random_colors()));
      for (int index = 0; index < gap; index++)
        beats.push_back(make_blend(9, 6, 3, 0, 0, 15, 8'h00, 1, random_colors()));
      beats.push_back(make_blend(5, 2, 1, 0, 0, (gap % 2) ? 15 : 1, (1 << t) | (1 << ((t + 1) % 8)), gap % 2,
                                 random_colors()));
      send_and_flush(beats, 1 << t, first_transfer);
      plan_issue(beats, accept_log, stalls, last_read);
      planned_stalls += stalls;
      if (first_transfer != last_read + 9)
        error($sformatf("even pixel of target %0d behind %0d empty beats: first flush transfer at A+%0d, expected A+%0d",
                        t, gap, first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
    end
    expect_new_stalls(planned_stalls, $sformatf("even pixel of target %0d behind 0 to 7 empty beats", t));
  end
  $display("[%s] even pixel column repeated behind 0 to 7 empty beats on every bank", test_name);

  // Hold a group in X1 for two to four cycles behind a group on a same-pixel hazard, while a write to its
  // bank at another address reaches W. The group was formed before that write was planned, so the scheduler
  // must stall it one cycle. Each bank and pixel column is tried, once with the group ahead in another bank
  // and once with the group ahead also writing the held group's bank and column at another address, which
  // must not hold it longer.
  check_counters("before the groups held in X1");
  planned_stalls = 0;
  for (int bank = 0; bank < 8; bank++)
    for (int column = 0; column < 2; column++)
      for (int ahead = 0; ahead < 2; ahead++)
        for (int hold = 2; hold <= 4; hold++) begin
          beats.delete();
          beats.push_back(make_blend(10, 0, 0, 1 - column, 0, 15, 1 << ((bank + 4) % 8), 0, random_colors()));
          beats.push_back(make_blend(12, 7, 3, 0, 0, 15, 8'h00, 0, random_colors()));
          beats.push_back(make_blend(2, 0, 0, column, 0, 15, 1 << bank, 1, random_colors()));
          for (int index = 0; index < 4 - hold; index++)
            beats.push_back(make_blend(12, 7, 3, 0, 0, 15, 8'h00, 0, random_colors()));
          beats.push_back(make_blend(10, 0, ahead, 1 - column, 0, 15, (1 << ((bank + 4) % 8)) | (ahead << bank), 1,
                                     random_colors()));
          beats.push_back(make_blend(6, 0, 0, column, 0, 15, 1 << bank, 0, random_colors()));
          send_and_flush(beats, 1 << bank, first_transfer);
          plan_issue(beats, accept_log, stalls, last_read);
          planned_stalls += stalls;
          if (stalls != hold + 1)
            error($sformatf("group held %0d cycles in X1 on bank %0d: the plan has %0d stall cycles, expected %0d", hold,
                            bank, stalls, hold + 1));
          if (first_transfer != last_read + 9)
            error($sformatf("group held %0d cycles in X1 on bank %0d, column %0d, bank shared ahead %0d: first flush transfer at A+%0d, expected A+%0d",
                            hold, bank, column, ahead, first_transfer - accept_log[0], last_read + 9 - accept_log[0]));
        end
  expect_new_stalls(planned_stalls, "groups held in X1 that meet a write in their bank");
  $display("[%s] groups held in X1 meet a write in their bank on every bank and column: %0d stall cycles planned",
           test_name, planned_stalls);
  flush_check(8'hFF, "even pixels and held groups");

  // Write the row-0 banks of up to four targets of a column beat as its first group forms, for every mask
  // of the column and every such set of its targets. The first group passes over those words, and the
  // later groups start with them and the words that are left. Empty beats keep the cases apart.
  // The port takes the third empty beat behind the column a fixed number of edges after the column's last
  // group reads. The interface gives no such edge, so the first case measures the offset and every later
  // case must keep it, which times each case against the plan without a flush.
  check_counters("before the column beats behind writes");
  planned_stalls = 0;
  measured = 1'b0;
  for (int mask = 1; mask < 256; mask++)
    for (int skip = 1; skip < 256; skip++) begin
      if ((skip & ~mask) != 0 || $countones(skip[7:0]) > 4) continue;
      beats.delete();
      beats.push_back(make_blend(1, 2, 0, 0, 0, 15, skip, 0, random_colors()));
      for (int index = 0; index < 5; index++)
        beats.push_back(make_blend(12, 7, 3, 0, 0, 15, 8'h00, 0, random_colors()));
      beats.push_back(make_blend(9, 2, 2, 0, 0, 15, mask, 1, random_colors()));
      for (int index = 0; index < 6; index++)
        beats.push_back(make_blend(12, 7, 3, 0, 0, 15, 8'h00, 0, random_colors()));
      accept_log.delete();
      log_accepts = 1'b1;
      foreach (beats[index]) send(beats[index]);
      while (accept_log.size() < beats.size()) @(negedge core_clk);
      log_accepts = 1'b0;
      plan_issue(beats, accept_log, stalls, last_read);
      planned_stalls += stalls;
      if (!measured) begin
        reopen = int'(accept_log[9] - last_read);
        measured = 1'b1;
        $display("[%s] third empty beat behind a column accepted %0d edges after its last read", test_name, reopen);
      end else if (accept_log[9] != last_read + reopen)
        error($sformatf("column of mask %b behind writes to targets %b: third empty beat accepted at A+%0d, expected A+%0d",
                        mask[7:0], skip[7:0], accept_log[9] - accept_log[0], last_read + reopen - accept_log[0]));
    end
  wait_idle();
  expect_new_stalls(planned_stalls, "column beats behind writes to their banks");
  flush_check(8'hFF, "column beats behind writes to their banks");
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

  // Blend one pixel column of a word in every bank, rewrite the words with a LOAD or CLEAR, then blend the
  // other column. The other pixel must come from the bank, because the first write left the write history
  // long before.
  for (int t = 0; t < 8; t++) begin
    set0[t] = make_state(0, 1, 0, 1, 0, 0, 0, 15);
    set1[t] = make_state(0, 1, 0, 1, 0, 0, 0, 15);
    colors[t] = $urandom;
  end
  program_sets(set0, 32'h0, set1, 32'h0);
  program_clear(colors);
  for (int round = 0; round < 2; round++) begin
    int t, quad_x;
    t = $urandom_range(7, 0);
    quad_x = $urandom_range(15, 0);
    for (int quad_y = 0; quad_y < 4; quad_y++)
      send(make_blend(quad_x, quad_y, 3, 0, 0, (round == 0) ? 4'b0101 : 4'b1010, 1 << t, 0, random_colors()));
    if (round == 0) queue_load(1 << t);
    else send(make_command(OP_CLEAR, 1 << t));
    for (int quad_y = 0; quad_y < 4; quad_y++)
      send(make_blend(quad_x, quad_y, 3, 0, 0, (round == 0) ? 4'b1010 : 4'b0101, 1 << t, 1, random_colors()));
    flush_check(1 << t, (round == 0) ? "other column after a LOAD" : "other column after a CLEAR");
  end

  // Queue three commands with no BLEND in the block, so that one runs, one waits at the head of the skid
  // buffer and one behind it. The busy count must not move.
  check_counters("before three queued commands");
  send(make_command(OP_FLUSH, 8'h03));
  send(make_command(OP_CLEAR, 8'h01));
  send(make_command(OP_FLUSH, 8'h01));
  wait_idle();
  check_counters("after three queued commands");
  flush_ready_pct = 100;
  load_gap_pct = 0;
  load_error_batches();
  clear_duration();
  busy_behind_commands();
  load_with_gaps();
endtask

// Load two targets from a source that never pauses, which must have a beat taken at every edge. Then load
// four targets from a source that sends its first beat 40 cycles after ld_tready rises and then pauses at
// random, and flush the tile while fl_tready drops on three cycles in four.
static task automatic load_with_gaps();
  // Load at full rate
  load_first_edge = -1;
  queue_load(8'h81);
  wait_idle();
  $display("[%s] 256 load beats from a source that never pauses taken in %0d edges", test_name,
           load_last_edge - load_first_edge + 1);
  if (load_last_edge - load_first_edge != 255)
    error($sformatf("a LOAD of two targets took its 256 beats in %0d edges from a source that never pauses",
                    load_last_edge - load_first_edge + 1));

  // Load with gaps
  load_gap_pct = 100;
  load_ready_first_edge = -1;
  queue_load(8'h5A);
  wait (load_ready_first_edge >= 0);
  wait_cycles(40);
  load_gap_pct = 85;
  while (load_queue.size() != 0) @(negedge core_clk);
  load_gap_pct = 0;
  flush_ready_pct = 25;
  flush_check(8'hFF, "tile loaded with gaps");
  flush_ready_pct = 100;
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
  commit_saturate();
  commit_saturate_stream();

  check_counters("snapshot");
  for (int index = 0; index < 10; index++) send(random_blend());
  wait_idle();
  check_counters("second snapshot");
  snapshot_under_traffic();
  commit_pending_span();
  writes_beside_pending();
  commit_holds_port();
endtask

// Commit each group behind a FLUSH that cannot drain, with the skid buffer empty, and offer beats from the
// sixth cycle after the COMMIT write. frag_ready has fallen by then, and the copy waits for the FLUSH, so
// the port must take no beat until the FLUSH is released.
static task automatic commit_holds_port();
  logic [26:0] states [8];
  logic [31:0] colors [8];

  for (int group = 0; group < 3; group++) begin
    // Block the pipeline and write the group's shadows
    block_pipeline(0);
    if (group == GROUP_CLEAR) begin
      for (int t = 0; t < 8; t++) colors[t] = $urandom;
      write_clear(colors);
    end else begin
      for (int t = 0; t < 8; t++) states[t] = random_state();
      write_set(group, states, $urandom);
    end

    // Commit and offer beats on the group
    commit(1 << group);
    accept_log.delete();
    log_accepts = 1'b1;
    if (group == GROUP_CLEAR) send(make_command(OP_CLEAR, 8'h10));
    for (int index = 0; index < 6; index++)
      send(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 3, 0, 0, 15, 8'hFF, group % 2, random_colors()));
    wait_cycles(60);
    log_accepts = 1'b0;
    if (accept_log.size() != 0)
      error($sformatf("%0d beats accepted while the commit of group %0d waited behind a FLUSH", accept_log.size(),
                      group));
    expect_status(32'h00E, 32'(1 << (group + 1)), $sformatf("a commit of group %0d held behind a FLUSH", group));

    // Release the FLUSH
    flush_stop = 1'b0;
    wait_not_pending(1 << group);
    wait_idle();
  end
  flush_check(8'hFF, "beats held back by commits");
  $display("[%s] no beat accepted while a commit of each group waited", test_name);
endtask

// Switch factor fields of set 0 to code 14 and back in the middle of a stream of beats, each time with beats
// waiting behind a blocked FLUSH, which must still blend with the old state. The old state is premultiplied
// source over, whose factors differ from code 14's for almost every alpha pair, so a beat blended with the
// wrong set shows in the flush. Target 7 keeps its state and every fourth beat uses set 1.
static task automatic commit_saturate();
  int fields [8] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b1111, 4'b0000};
  logic [26:0] over [8], saturate [8];
  longint base;
  int accepted;

  // Build the states before and after the switch
  for (int t = 0; t < 8; t++) begin
    over[t] = make_state(1, 1, 7, 6, 7, 0, 0, 15);
    saturate[t] = over[t];
    for (int field = 0; field < 4; field++)
      if (fields[t][field]) saturate[t][4 * field + 1 +: 4] = 4'd14;
  end
  write_set(0, over, $urandom);
  commit_wait(1 << GROUP_SET0);

  for (int step = 0; step < 2; step++) begin
    // Stream beats up to a blocked FLUSH and commit while some wait behind it
    write_set(0, (step == 0) ? saturate : over, $urandom);
    base = blend_accepts;
    for (int index = 0; index < 16; index++)
      send(make_blend(index, 2 * step, 3, 0, 0, 15, 8'hFF, index % 4 == 3, random_colors()));
    block_pipeline(8, 0);
    wait (blend_accepts > base + 16);
    wait_cycles(20);
    commit(1 << GROUP_SET0);
    accepted = int'(blend_accepts - base);

    // Release the FLUSH and stream the beats for the new state
    for (int index = 0; index < 24; index++)
      send(make_blend(index % 16, 2 * step + 1, 3, 0, 0, 15, 8'hFF, index % 4 == 3, random_colors()));
    wait_cycles(80);
    expect_status(32'h002, 32'h002, "set 0 commit waiting behind the FLUSH");
    flush_stop = 1'b0;
    wait_not_pending(1 << GROUP_SET0);
    wait_idle();
    if (step == 0)
      $display("[%s] set 0 switched to code 14 after 16 beats and %0d waiting behind the FLUSH", test_name,
               accepted - 16);
    else
      $display("[%s] set 0 switched back from code 14 after 16 beats and %0d waiting behind the FLUSH", test_name,
               accepted - 16);
  end
  flush_check(8'hFF, "beats around the commits to and from code 14");
endtask

// Commit set 0 to and from code 14 in the middle of a lane stream of one group a cycle. The port stays
// open until the COMMIT write ends, so beats that the core has taken but not finished when it sees the
// request must keep the old state, and the beats behind the commit take the new one. Each colour factor
// field of the lane targets goes once to code 14 and once away from it.
static task automatic commit_saturate_stream();
  logic [26:0] set0 [8], set1 [8], switched [8];
  logic [31:0] constant, image [4][512];
  logic [287:0] streams [2][$];
  longint commit_edge;
  int ahead, behind;
  string change;

  program_stream_sets(set0, set1, constant);
  switched = set0;
  switched[0] = make_state(1, 6, 0, 1, 0, 0, 0, 15);
  switched[1] = make_state(1, 0, 9, 0, 14, 0, 0, 15);
  switched[2] = make_state(1, 9, 14, 14, 1, 0, 0, 15);
  switched[3] = make_state(1, 14, 14, 1, 7, 2, 0, 15);
  random_image(image);
  draw_stream(0, 64, 0, 1'b0, image, streams[0]);
  draw_stream(0, 64, 1, 1'b0, image, streams[1]);
  load_image(image);

  for (int step = 0; step < 2; step++) begin
    // Stream the beats and commit once a dozen are in
    write_set(0, (step == 0) ? switched : set0, constant);
    accept_log.delete();
    log_accepts = 1'b1;
    foreach (streams[step][index]) send(streams[step][index]);
    wait (accept_log.size() >= 12);
    commit(1 << GROUP_SET0, 1'b0, 1'b1);
    commit_edge = apb_done_edge;
    wait_not_pending(1 << GROUP_SET0);
    wait_idle();
    log_accepts = 1'b0;

    // Count the beats on each side of the COMMIT write
    ahead = 0;
    foreach (accept_log[index]) if (accept_log[index] <= commit_edge) ahead++;
    behind = accept_log.size() - ahead;
    change = (step == 0) ? "moved between fields of" : "moved back to";
    $display("[%s] set 0 %s code 14 with %0d beats of the stream before the COMMIT write and %0d after", test_name,
             change, ahead, behind);
    if (ahead == 0 || behind == 0 || accept_log[ahead - 1] < commit_edge - 2)
      error($sformatf("the commit did not fall inside a stream of one beat a cycle (%0d before, %0d after)", ahead,
                      behind));
  end
  flush_check((1 << stream_width()) - 1, "lane streams around commits to and from code 14");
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

  // Pulse the core reset with test_mode high, which bypasses the synchronizers. The port closes as the pin
  // falls, and the logic runs again from R1, so the port is open after R1.
  hold_frag = 1'b1;
  wait_cycles(4);
  drive_test_mode = 1'b1;
  ->drive_update;
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b0;
  ->drive_update;
  #(0.1 * period_ns);
  if (frag_ready !== 1'b0) error($sformatf("frag_ready is %b before E1 with test_mode high", frag_ready));
  @(posedge core_clk);
  #(0.25 * period_ns);
  if (frag_ready !== 1'b0) error($sformatf("frag_ready is %b after E1 with test_mode high", frag_ready));
  wait_cycles(2);
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b1;
  ->drive_update;
  @(posedge core_clk);
  #(0.25 * period_ns);
  if (frag_ready !== 1'b1) error($sformatf("frag_ready is %b after R1 with test_mode high", frag_ready));
  @(posedge core_clk);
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

  // Reset the core for three edges while 2x2 beats pass through X2. No BLEND is left after the reset,
  // so every counter must snapshot as zero.
  accept_log.delete();
  log_accepts = 1'b1;
  for (int index = 0; index < 8; index++)
    send(make_blend(index, 2, 3, 0, 0, 15, 8'hFF, 0, random_colors()));
  wait (accept_log.size() >= 2);
  wait_cycles(3);
  log_accepts = 1'b0;
  $display("[%s] asserting core_rst_n for three edges among blends", test_name);
  @(posedge core_clk);
  #(0.25 * period_ns);
  reset_drive = 1'b1;
  drive_core_rst_n = 1'b0;
  ->drive_update;
  frag_queue.delete();
  wait_cycles(3);
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b1;
  ->drive_update;
  wait (core_release_edges >= 4);
  reset_drive = 1'b0;
  check_counters("after a short reset among blends");
  send(make_command(OP_CLEAR, 8'hFF));
  for (int index = 0; index < 12; index++) send(random_blend());
  flush_check(8'hFF, "traffic after the short reset");
  load_error_core_reset();
  clear_commit_across_reset();
  core_reset_between_edges();
endtask

// Drop core_rst_n between edges while the port is open and the block idle. The reset acts at an edge of
// core_clk and closes the port after E2, so frag_ready stays high until then.
static task automatic core_reset_between_edges();
  $display("[%s] asserting core_rst_n between edges with the port open", test_name);
  hold_frag = 1'b1;
  wait_idle();
  @(posedge core_clk);
  #(0.6 * period_ns);
  drive_core_rst_n = 1'b0;
  ->drive_update;
  #(0.1 * period_ns);
  if (frag_ready !== 1'b1) error($sformatf("frag_ready is %b between the fall of core_rst_n and E1", frag_ready));
  @(posedge core_clk);
  #(0.25 * period_ns);
  if (frag_ready !== 1'b1) error($sformatf("frag_ready is %b after E1", frag_ready));

  // Release and run traffic
  wait_cycles(4);
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b1;
  ->drive_update;
  wait (core_release_edges >= 4);
  hold_frag = 1'b0;
  send(make_command(OP_CLEAR, 8'hFF));
  for (int index = 0; index < 12; index++) send(random_blend());
  flush_check(8'hFF, "traffic after a reset between edges");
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

  // Open a read so that the slave answers its setup phase at E2 of an APB reset. The reset closes the port
  // after E2, so apb_pready must stay low in the access phase. The read is then dropped inside the reset.
  $display("[%s] asserting apb_rst_n under a read", test_name);
  @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  @(negedge apb_clk);
  @(negedge apb_clk);
  drive_apb_psel = 1'b1;
  drive_apb_penable = 1'b0;
  drive_apb_pwrite = 1'b0;
  drive_apb_paddr = ADDR_STATUS;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_penable = 1'b1;
  ->drive_update;
  #0.1;
  if (apb_reset_edges != 2) error($sformatf("access phase opened after E%0d, expected E2", apb_reset_edges));
  if (apb_pready !== 1'b0) error($sformatf("apb_pready is %b after E2 of an APB reset", apb_pready));
  @(negedge apb_clk);
  drive_apb_psel = 1'b0;
  drive_apb_penable = 1'b0;
  ->drive_update;
  repeat (2) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;
  wait (apb_release_edges >= 4);
  expect_status(32'h01E, 32'h000, "the APB reset under a read");
  load_error_apb_reset();
  apb_reset_under_error();
  apb_read_in_test_mode();
  apb_release_in_test_mode();
  apb_reset_between_edges();
endtask

// Latency

static task automatic test_latency();
  longint blend_edge;

  // Start from the reset state and one cleared target
  send(make_command(OP_CLEAR, 8'h01));
  wait_idle();
  check_counters("start");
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

  // Count the beat busy from edge A in the skid buffer to the edge A + 9 at which its write is sampled.
  // The FLUSH behind it adds no busy cycle.
  expect_new_busy(9, "one BLEND of one group");

  // Repeat the lone BLEND for every operation of a quad, since each one is the whole first group of its beat
  for (int op = 0; op < 32; op++) begin
    logic [287:0] beats [$];
    longint first_transfer;
    int t, dx, dy;
    t = op / 4;
    dy = op / 2 % 2;
    dx = op % 2;
    beats.delete();
    beats.push_back(make_blend($urandom_range(15, 0), $urandom_range(7, 0), 0, dx, dy, 15, 1 << t, 0,
                               random_colors()));
    send_and_flush(beats, 1 << t, first_transfer);
    if (first_transfer != accept_log[0] + 12)
      error($sformatf("lone BLEND of target %0d, pixel (%0d, %0d): first flush transfer at A+%0d, expected A+12", t,
                      dx, dy, first_transfer - accept_log[0]));
  end
  $display("[%s] lone BLEND of each of the 32 operations of a quad: first flush transfer at A+12", test_name);
  expect_new_busy(32 * 9, "32 lone BLENDs of one operation");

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
  expect_new_busy(9, "one BLEND of one group before a LOAD");

  // Send a 2x2 BLEND on eight targets and a FLUSH behind it
  queue_load(8'hFF);
  wait_idle();
  check_counters("after the LOAD");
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
  expect_new_busy(flush_first_edge - 3 - blend_edge, "2x2 BLEND on eight targets");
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

// ID decode

static task automatic check_id_decode();
  logic [31:0] id, value;
  logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_00F0, 32'h0000_000F};

  // Read REVISION and LANES
  apb_read(ADDR_ID, id);
  if (id !== {24'h0, REVISION, 4'(lanes)})
    error($sformatf("ID reads %h, expected REVISION %0d and LANES %0d", id, REVISION, lanes));
  $display("[%s] ID reads %h", test_name, id);

  // Read and write the bytes of the ID word
  for (int offset = 1; offset < 4; offset++) begin
    apb_read(ADDR_ID + 12'(offset), value, 1'b1);
    apb_write(ADDR_ID + 12'(offset), 32'hFFFF_FFFF, 1'b1);
  end

  // Write the ID word itself
  foreach (patterns[index]) begin
    apb_write(ADDR_ID, patterns[index], 1'b1);
    apb_expect(ADDR_ID, id, $sformatf("ID after a write of %h", patterns[index]));
  end
  $display("[%s] ID read unaligned and written", test_name);
endtask

// Load error per batch

// Queue a LOAD with one wrong ld_tlast: high early, or low on the 128th beat when bad_index is 127
static task automatic queue_bad_load(input int mask, input int bad_target, input int bad_index);
  stream_beat_t beat;
  for (int t = 0; t < 8; t++) begin
    if (!mask[t]) continue;
    for (int index = 0; index < 128; index++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.last = (index == 127);
      if (t == bad_target && index == bad_index) beat.last = !beat.last;
      load_queue.push_back(beat);
    end
  end
  send(make_command(OP_LOAD, mask));
endtask

// Poll STATUS once the batch is accepted, as a driver does, and check LOAD_LAST_ERROR in the first settled
// read that shows IDLE. With cleared set, every settled read of the running batch must show the bit low.
// With watch_rise set, a settled read must see the batch busy, so that IDLE is caught as it rises.
static task automatic expect_batch_error(input bit expected, input string what, input bit cleared = 1'b0,
                                         input bit watch_rise = 1'b0);
  logic [31:0] status;
  int busy_reads;
  bit idle;

  // Wait for the last beat of the batch
  while (frag_queue.size() != 0) @(negedge core_clk);

  // Poll until IDLE
  busy_reads = 0;
  idle = 1'b0;
  for (int poll = 0; poll < 1000 && !idle; poll++) begin
    read_status(status);
    if (!status_settled()) continue;
    if (status[0] === 1'b1) idle = 1'b1;
    else begin
      busy_reads++;
      if (cleared && status[8] !== 1'b0)
        error($sformatf("LOAD_LAST_ERROR reads %b while %s runs, expected it cleared", status[8], what));
    end
  end
  if (!idle) begin
    error($sformatf("IDLE did not rise after %s", what));
    return;
  end
  if (watch_rise && busy_reads == 0) error($sformatf("no settled read saw %s busy", what));

  // Check the model against the stated outcome and the block against both
  if (!model_load_error_known) error($sformatf("bench model cannot tell LOAD_LAST_ERROR after %s", what));
  else if (model_load_error !== expected)
    error($sformatf("bench model gives LOAD_LAST_ERROR %b after %s, expected %b", model_load_error, what, expected));
  if (status[8] !== expected)
    error($sformatf("LOAD_LAST_ERROR reads %b after %s, expected %b", status[8], what, expected));
  $display("[%s] %s: IDLE after %0d settled busy reads, LOAD_LAST_ERROR %b", test_name, what, busy_reads,
           status[8]);
  wait_idle();
endtask

static task automatic load_error_batches();
  $display("[%s] load error per batch", test_name);

  // Follow a bad LOAD at once by a good one, which starts two cycles after the bad beat
  queue_bad_load(8'h0F, 3, 127);
  queue_load(8'hF0);
  expect_batch_error(1'b1, "a bad LOAD followed at once by a good one");

  // Run a good LOAD as the next batch
  queue_load(8'h20);
  expect_batch_error(1'b0, "a good LOAD in the next batch", 1'b1);

  // Queue a good LOAD right behind a FLUSH, behind a bad LOAD
  queue_bad_load(8'h01, 0, 40);
  send(make_command(OP_FLUSH, 8'h01));
  queue_load(8'h02);
  expect_batch_error(1'b1, "a bad LOAD, a FLUSH and a good LOAD");

  // Queue LOADs behind a BLEND, first a good one and then a bad one
  send(make_blend(3, 1, 3, 0, 0, 15, 8'h04, 0, random_colors()));
  queue_load(8'h04);
  expect_batch_error(1'b0, "a good LOAD behind a BLEND", 1'b1);
  send(make_blend(9, 6, 3, 0, 0, 15, 8'h04, 1, random_colors()));
  queue_bad_load(8'h04, 2, 127);
  expect_batch_error(1'b1, "a bad LOAD behind a BLEND");

  // Clear the bit with an empty CLEAR, an empty LOAD and a BLEND with nothing to update
  send(make_command(OP_CLEAR, 8'h00));
  expect_batch_error(1'b0, "an empty CLEAR after a bad LOAD", 1'b1);
  queue_bad_load(8'h08, 3, 9);
  expect_batch_error(1'b1, "a bad LOAD");
  send(make_command(OP_LOAD, 8'h00));
  expect_batch_error(1'b0, "an empty LOAD after a bad LOAD", 1'b1);
  queue_bad_load(8'h40, 6, 127);
  expect_batch_error(1'b1, "a bad LOAD");
  send(make_blend(5, 3, 3, 0, 0, 0, 8'hFF, 0, random_colors()));
  expect_batch_error(1'b0, "a BLEND with no coverage after a bad LOAD", 1'b1);

  // Break the second target of two-target LOADs, early and on its 128th beat
  queue_bad_load(8'h81, 7, 64);
  expect_batch_error(1'b1, "a LOAD with an early ld_tlast on its second target");
  send(make_command(OP_FLUSH, 8'h00));
  expect_batch_error(1'b0, "an empty FLUSH after a bad LOAD", 1'b1);
  queue_bad_load(8'h18, 4, 127);
  expect_batch_error(1'b1, "a LOAD with ld_tlast missing on its second target");

  // Poll from the start of single-target LOADs and catch IDLE as it rises. The bad LOADs lack ld_tlast
  // on their 128th beat, which sets the bit just before the block goes idle. Each round shifts the batch
  // against apb_clk.
  for (int round = 0; round < 4; round++) begin
    queue_load(1 << round);
    expect_batch_error(1'b0, $sformatf("a good LOAD of round %0d", round), 1'b1, 1'b1);
    wait_cycles(5 * round + 2);
    queue_bad_load(1 << (round + 4), round + 4, 127);
    expect_batch_error(1'b1, $sformatf("a bad LOAD of round %0d", round), 1'b0, 1'b1);
  end

  // Queue a BLEND behind a bad LOAD and send a second BLEND a few edges after the last load beat, while
  // the first is still in the pipeline. The block never goes idle, so the bit stays.
  for (int gap = 2; gap <= 8; gap += 2) begin
    queue_bad_load(8'h10, 4, 5);
    send(make_blend(2, 3, 0, 0, 0, 15, 8'h01, 0, random_colors()));
    while (load_queue.size() != 0 || frag_queue.size() != 0) @(negedge core_clk);
    while (edge_count < load_last_edge + gap - 1) @(negedge core_clk);
    accept_log.delete();
    log_accepts = 1'b1;
    send(make_blend(7, 3, 0, 1, 0, 15, 8'h01, 0, random_colors()));
    expect_batch_error(1'b1, $sformatf("a BLEND sent %0d edges after a bad LOAD and a BLEND", gap));
    log_accepts = 1'b0;
    $display("[%s] second BLEND accepted %0d edges after the last load beat", test_name,
             accept_log[0] - load_last_edge);
  end

  // Flush the tile as a batch of its own
  send(make_command(OP_FLUSH, 8'hFF));
  expect_batch_error(1'b0, "a FLUSH of the loaded tile", 1'b1);
endtask

// Load error across resets

// Start a LOAD whose bad beat comes early in its first target, and see the bit in STATUS while it runs
static task automatic start_bad_load(input int mask, input int bad_index);
  logic [31:0] status;
  bit settled;
  int first_target;
  first_target = 0;
  while (!mask[first_target]) first_target++;
  load_first_edge = -1;
  queue_bad_load(mask, first_target, bad_index);
  wait (load_first_edge >= 0);
  wait_cycles(bad_index + 4);
  settled = 1'b0;
  for (int poll = 0; poll < 20 && !settled; poll++) begin
    read_status(status);
    settled = status_settled();
  end
  if (!settled) error("no settled STATUS read during a bad LOAD");
  else if (status[8:0] !== 9'h100)
    error($sformatf("STATUS reads %h during a bad LOAD, expected LOAD_LAST_ERROR high and IDLE low", status));
endtask

// Reset the core for five edges in mid-traffic, and return at R4 so that the caller can offer a beat for R5
static task automatic core_reset_in_traffic(output longint release_edge);
  @(posedge core_clk);
  #(0.25 * period_ns);
  reset_drive = 1'b1;
  drive_core_rst_n = 1'b0;
  ->drive_update;
  frag_queue.delete();
  wait_cycles(4);
  @(posedge core_clk);
  #(0.25 * period_ns);
  drive_core_rst_n = 1'b1;
  ->drive_update;
  wait (core_release_edges >= 4);
  release_edge = edge_count;
  reset_drive = 1'b0;
endtask

static task automatic load_error_core_reset();
  longint release_edge;

  // Reset the core during a bad LOAD and leave it idle
  start_bad_load(8'h03, 3);
  $display("[%s] asserting core_rst_n during a bad LOAD", test_name);
  core_reset_in_traffic(release_edge);
  expect_batch_error(1'b0, "a core reset during a bad LOAD");

  // Reset it again during a bad LOAD, and offer another bad LOAD for R5
  start_bad_load(8'h0C, 3);
  $display("[%s] asserting core_rst_n during a bad LOAD, LOAD offered for R5", test_name);
  core_reset_in_traffic(release_edge);
  accept_log.delete();
  log_accepts = 1'b1;
  queue_bad_load(8'h01, 0, 127);
  wait_cycles(4);
  log_accepts = 1'b0;
  if (accept_log.size() == 0 || accept_log[0] != release_edge + 1)
    error($sformatf("LOAD offered for R5 (edge %0d) accepted at edge %0d", release_edge + 1,
                    accept_log.size() ? accept_log[0] : -1));
  else $display("[%s] LOAD accepted at R5", test_name);
  expect_batch_error(1'b1, "a bad LOAD accepted at R5");

  // Flush the loaded target as the next batch
  send(make_command(OP_FLUSH, 8'h01));
  expect_batch_error(1'b0, "a FLUSH after the LOAD at R5", 1'b1);
endtask

// Run one read whose access phase ends at R5 of the APB reset
static task automatic apb_first_read(input logic [11:0] address, output logic [31:0] rdata, output logic slverr);
  wait (apb_release_edges >= 3);
  @(negedge apb_clk);
  drive_apb_psel = 1'b1;
  drive_apb_penable = 1'b0;
  drive_apb_pwrite = 1'b0;
  drive_apb_paddr = address;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_penable = 1'b1;
  ->drive_update;
  if (apb_release_edges != 4) error($sformatf("APB access phase started after R%0d", apb_release_edges));
  if (apb_pready !== 1'b1) error("apb_pready low for an access ending at R5");
  rdata = apb_prdata;
  slverr = apb_pslverr;
  @(posedge apb_clk);
  #1.0;
  drive_apb_psel = 1'b0;
  drive_apb_penable = 1'b0;
  ->drive_update;
endtask

static task automatic load_error_apb_reset();
  logic [31:0] value;
  logic slverr;

  // Reset the APB side during a bad LOAD of three targets
  start_bad_load(8'h0E, 2);
  $display("[%s] asserting apb_rst_n during a bad LOAD", test_name);
  @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  repeat (4) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;

  // Read STATUS at R5, while the LOAD still runs. The core keeps the bit through an APB reset.
  apb_first_read(ADDR_STATUS, value, slverr);
  if (slverr !== 1'b0 || value !== 32'h100)
    error($sformatf("STATUS at R5 of an APB reset during a bad LOAD reads %h with pslverr %b, expected 100",
                    value, slverr));
  else $display("[%s] STATUS read at R5: %h", test_name, value);
  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID after the APB reset");
  expect_batch_error(1'b1, "an APB reset during a bad LOAD");

  // Flush the loaded targets as the next batch
  send(make_command(OP_FLUSH, 8'h0E));
  expect_batch_error(1'b0, "a FLUSH after the APB reset", 1'b1);
endtask

// Handshake and command timing

// Read STATUS three times from the end of a COMMIT write to an idle block. The acknowledge crosses
// twice through two flops, and each side answers at the edge after it sees the change, so the pending
// bit clears no earlier than the sixth apb_clk edge after the write, after the third read has sampled.
static task automatic commit_pending_span();
  logic [31:0] status;
  wait_idle();
  for (int group = 0; group < 4; group++) begin
    apb_write(ADDR_COMMIT, 1 << group);
    for (int read = 0; read < 3; read++) begin
      read_status(status);
      if (!status[1 + group])
        error($sformatf("STATUS read %0d after a commit of group %0d shows it done: %h", read, group, status));
    end
    wait_not_pending(1 << group);

    // Copy the shadows in the model
    if (group == GROUP_CLEAR) active_clear = shadow_clear;
    else if (group != GROUP_SNAPSHOT) begin
      active_state[group] = shadow_state[group];
      active_constant[group] = shadow_constant[group];
    end
  end
  $display("[%s] commits stayed pending for three reads", test_name);
  for (int index = 0; index < 16; index++) send(random_blend());
  flush_check(8'hFF, "tile after the recommits");
endtask

// Time a CLEAR of one target and of eight, each with a FLUSH of target 0 right behind. The eight-target
// CLEAR must take exactly 7 x 32 cycles more.
static task automatic clear_duration();
  logic [287:0] beats [$];
  longint one_target, eight_targets;

  beats.push_back(make_command(OP_CLEAR, 8'h01));
  send_and_flush(beats, 8'h01, one_target);
  one_target -= accept_log[0];
  beats[0] = make_command(OP_CLEAR, 8'hFF);
  send_and_flush(beats, 8'h01, eight_targets);
  eight_targets -= accept_log[0];
  $display("[%s] first flush transfer %0d cycles after a CLEAR of one target, %0d after eight", test_name,
           one_target, eight_targets);
  if (eight_targets - one_target != 7 * 32)
    error($sformatf("a CLEAR of eight targets took %0d cycles more than one of one target, expected %0d",
                    eight_targets - one_target, 7 * 32));
endtask

// Commit the clear colours behind a blocked FLUSH and reset the core before the copy
static task automatic clear_commit_across_reset();
  logic [31:0] colors [8];
  for (int t = 0; t < 8; t++) colors[t] = $urandom;
  write_clear(colors);
  block_pipeline(0);
  hold_frag = 1'b1;
  apb_write(ADDR_COMMIT, 1 << GROUP_CLEAR);
  wait_cycles(30);
  expect_status(32'h008, 32'h008, "clear colour commit waiting before the reset");
  core_reset_pulse(5, 0.7);
  flush_stop = 1'b0;
  wait_not_pending(1 << GROUP_CLEAR);
  active_clear = shadow_clear;
  hold_frag = 1'b0;
  $display("[%s] clear colour commit pending across the reset completed", test_name);
  send(make_command(OP_CLEAR, 8'hFF));
  flush_check(8'hFF, "clear colours copied after the reset");
endtask

// Open an unmapped read at E2 of an APB reset and hold it across the release. Neither apb_pready nor
// apb_pslverr may rise in the reset window, and the read ends at R5 with apb_pslverr and zero data.
static task automatic apb_reset_under_error();
  int waits;
  $display("[%s] asserting apb_rst_n under an unmapped read held across the release", test_name);
  @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  @(negedge apb_clk);
  @(negedge apb_clk);
  drive_apb_psel = 1'b1;
  drive_apb_penable = 1'b0;
  drive_apb_pwrite = 1'b0;
  drive_apb_paddr = 12'h00C;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_penable = 1'b1;
  ->drive_update;
  repeat (2) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;

  // Wait for the answer
  waits = 0;
  do begin
    @(negedge apb_clk);
    waits++;
  end while (apb_pready !== 1'b1 && waits < 20);
  if (apb_release_edges != 4 || apb_pslverr !== 1'b1 || apb_prdata !== 32'h0)
    error($sformatf("held unmapped read answered after R%0d with pready %b, pslverr %b, data %h, expected R4",
                    apb_release_edges, apb_pready, apb_pslverr, apb_prdata));
  else $display("[%s] held unmapped read ended at R5 with apb_pslverr", test_name);
  @(posedge apb_clk);
  #1.0;
  drive_apb_psel = 1'b0;
  drive_apb_penable = 1'b0;
  ->drive_update;
  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID after the APB reset under an unmapped read");
endtask

// Pulse the APB reset with test_mode high and read STATUS before test_mode falls. The bypassed
// synchronizers release the APB side with the reset pin.
static task automatic apb_read_in_test_mode();
  $display("[%s] reading STATUS after an APB reset with test_mode high", test_name);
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
  wait (apb_release_edges >= 4);
  expect_status(32'h01E, 32'h000, "an APB reset with test_mode still high");
  drive_test_mode = 1'b0;
  ->drive_update;
endtask

// Pulse the APB reset with test_mode high and read ID at once. The bypassed synchronizers let the
// setup phase be taken at R1, so the access phase ends at R2 without a wait state.
static task automatic apb_release_in_test_mode();
  $display("[%s] reading ID at R2 of an APB reset with test_mode high", test_name);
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
  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID read right after an APB reset with test_mode high");
  if (apb_release_edges != 2)
    error($sformatf("the first access after an APB reset with test_mode high ended at R%0d, expected R2",
                    apb_release_edges));
  wait (apb_release_edges >= 4);
  drive_test_mode = 1'b0;
  ->drive_update;
endtask

// Drop apb_rst_n between edges in the access phase of an ID read. The reset acts at an edge of apb_clk,
// so apb_pready and the data hold until E1, where the read completes. With test_mode high the pin drives
// the gate of apb_pready directly.
static task automatic apb_reset_between_edges();
  logic [31:0] value;
  logic ready, slverr;
  $display("[%s] asserting apb_rst_n between edges in an access phase", test_name);
  @(negedge apb_clk);
  drive_apb_psel = 1'b1;
  drive_apb_penable = 1'b0;
  drive_apb_pwrite = 1'b0;
  drive_apb_paddr = ADDR_ID;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_penable = 1'b1;
  ->drive_update;
  #1.0;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  #3.0;
  ready = apb_pready;
  slverr = apb_pslverr;
  value = apb_prdata;
  @(posedge apb_clk);
  #1.0;
  drive_apb_psel = 1'b0;
  drive_apb_penable = 1'b0;
  ->drive_update;
  if (ready !== 1'b1 || slverr !== 1'b0 || value !== {24'h0, REVISION, 4'(lanes)})
    error($sformatf("ID read under a falling apb_rst_n before E1: pready %b, pslverr %b, data %h", ready, slverr,
                    value));

  // Release and read ID again
  repeat (3) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;
  wait (apb_release_edges >= 4);
  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID after an APB reset between edges");

  // Repeat with test_mode high, where the pin itself takes apb_pready low before E1. The access is then
  // left unanswered, and the bench drops it after E1.
  $display("[%s] asserting apb_rst_n between edges in an access phase with test_mode high", test_name);
  drive_test_mode = 1'b1;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_psel = 1'b1;
  drive_apb_penable = 1'b0;
  drive_apb_pwrite = 1'b0;
  drive_apb_paddr = ADDR_ID;
  ->drive_update;
  @(negedge apb_clk);
  drive_apb_penable = 1'b1;
  ->drive_update;
  #1.0;
  ready = apb_pready;
  drive_apb_rst_n = 1'b0;
  ->drive_update;
  #3.0;
  if (ready !== 1'b1 || apb_pready !== 1'b0)
    error($sformatf("apb_pready is %b in the access phase and %b after apb_rst_n falls with test_mode high", ready,
                    apb_pready));
  @(posedge apb_clk);
  #1.0;
  drive_apb_psel = 1'b0;
  drive_apb_penable = 1'b0;
  ->drive_update;

  // Release and read ID with test_mode low
  repeat (3) @(posedge apb_clk);
  #2.5;
  drive_apb_rst_n = 1'b1;
  ->drive_update;
  wait (apb_release_edges >= 4);
  drive_test_mode = 1'b0;
  ->drive_update;
  apb_expect(ADDR_ID, {24'h0, REVISION, 4'(lanes)}, "ID after an APB reset between edges with test_mode high");
endtask

// Hold a BLEND in the second skid entry, behind a CLEAR that waits for a blocked FLUSH. BUSY_CYCLES
// counts every cycle in which the BLEND waits there.
static task automatic busy_behind_commands();
  logic [31:0] busy_before;
  longint held_from, held_until;
  check_counters("before a BLEND held behind commands");
  busy_before = last_busy;
  flush_stop = 1'b1;
  accept_log.delete();
  log_accepts = 1'b1;
  send(make_command(OP_FLUSH, 8'h01));
  send(make_command(OP_CLEAR, 8'h02));
  send(make_blend(4, 4, 3, 0, 0, 15, 8'h04, 0, random_colors()));
  while (accept_log.size() < 3) @(negedge core_clk);
  held_from = accept_log[2];
  wait_cycles(200);
  held_until = edge_count;
  log_accepts = 1'b0;
  flush_stop = 1'b0;
  check_counters("after a BLEND held behind commands");
  if (last_busy - busy_before < 32'(held_until - held_from))
    error($sformatf("BUSY_CYCLES rose by %0d while a BLEND waited %0d cycles in the skid buffer",
                    last_busy - busy_before, held_until - held_from));
endtask

// Hold a commit of set 1 and then of the clear colours behind a blocked FLUSH. Writes to the pending
// group fail, and writes of the same values to the other groups complete.
static task automatic writes_beside_pending();
  int groups [2] = '{GROUP_SET1, GROUP_CLEAR};
  foreach (groups[index]) begin
    int group;
    group = groups[index];
    block_pipeline(0);
    apb_write(ADDR_COMMIT, 1 << group);
    wait_cycles(20);
    expect_status(32'h00E, 32'(1 << (group + 1)), $sformatf("a commit of group %0d behind a blocked FLUSH", group));

    // Write every group at target 5 and at the constant or colour 7
    apb_write(ADDR_SET0 + 12'h14, {5'($urandom), shadow_state[0][5]}, group == GROUP_SET0);
    apb_write(ADDR_SET0 + 12'h20, shadow_constant[0], group == GROUP_SET0);
    apb_write(ADDR_SET1 + 12'h14, {5'($urandom), shadow_state[1][5]}, group == GROUP_SET1);
    apb_write(ADDR_SET1 + 12'h20, shadow_constant[1], group == GROUP_SET1);
    apb_write(ADDR_CLEAR + 12'h1C, shadow_clear[7], group == GROUP_CLEAR);
    check_shadows($sformatf("beside a pending group %0d", group));

    flush_stop = 1'b0;
    wait_not_pending(1 << group);
    if (group == GROUP_CLEAR) active_clear = shadow_clear;
    else begin
      active_state[group] = shadow_state[group];
      active_constant[group] = shadow_constant[group];
    end
    wait_idle();
  end
  $display("[%s] writes beside pending set 1 and clear colour commits checked", test_name);
endtask
