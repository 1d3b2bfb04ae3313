// Tile blender scoreboard model

// Blend arithmetic

static function automatic logic [7:0] mul255(input logic [7:0] a, input logic [7:0] b);
  int unsigned product;
  product = a * b + 128;
  return 8'((product + (product >> 8)) >> 8);
endfunction

static function automatic logic [7:0] blend_factor(input logic [3:0] code, input int channel,
                                            input logic [31:0] source, input logic [31:0] dest,
                                            input logic [31:0] constant);
  case (code)
    4'd0:  return 8'd0;
    4'd1:  return 8'd255;
    4'd2:  return source[8*channel +: 8];
    4'd3:  return 8'd255 - source[8*channel +: 8];
    4'd4:  return dest[8*channel +: 8];
    4'd5:  return 8'd255 - dest[8*channel +: 8];
    4'd6:  return source[31:24];
    4'd7:  return 8'd255 - source[31:24];
    4'd8:  return dest[31:24];
    4'd9:  return 8'd255 - dest[31:24];
    4'd10: return constant[8*channel +: 8];
    4'd11: return 8'd255 - constant[8*channel +: 8];
    4'd12: return constant[31:24];
    4'd13: return 8'd255 - constant[31:24];
    4'd14: begin
      if (channel == 3) return 8'd255;
      return (source[31:24] < 8'd255 - dest[31:24]) ? source[31:24] : 8'd255 - dest[31:24];
    end
    default: return 8'd0;
  endcase
endfunction

static function automatic logic [31:0] blend_pixel(input logic [26:0] state, input logic [31:0] constant,
                                            input logic [31:0] source, input logic [31:0] dest);
  logic [31:0] result;
  for (int channel = 0; channel < 4; channel++) begin
    logic [7:0] s, d, r, source_term, dest_term;
    logic [3:0] source_code, dest_code;
    logic [2:0] operation;
    s = source[8*channel +: 8];
    d = dest[8*channel +: 8];
    source_code = (channel == 3) ? state[12:9] : state[4:1];
    dest_code = (channel == 3) ? state[16:13] : state[8:5];
    operation = (channel == 3) ? state[22:20] : state[19:17];
    source_term = mul255(s, blend_factor(source_code, channel, source, dest, constant));
    dest_term = mul255(d, blend_factor(dest_code, channel, source, dest, constant));
    if (!state[0]) r = s;
    else begin
      case (operation)
        3'd1: r = (source_term > dest_term) ? source_term - dest_term : 8'd0;
        3'd2: r = (dest_term > source_term) ? dest_term - source_term : 8'd0;
        3'd3: r = (s < d) ? s : d;
        3'd4: r = (s > d) ? s : d;
        default: r = (int'(source_term) + int'(dest_term) > 255) ? 8'd255 : source_term + dest_term;
      endcase
    end
    if (!state[23 + channel]) r = d;
    result[8*channel +: 8] = r;
  end
  return result;
endfunction

static function automatic bit state_uses_saturate(input logic [26:0] state);
  if (!state[0]) return 1'b0;
  return state[4:1] == 4'd14 || state[8:5] == 4'd14 || state[12:9] == 4'd14 || state[16:13] == 4'd14;
endfunction

static function automatic bit state_reads_dest(input logic [26:0] state);
  if (!state[0]) return state[26:23] != 4'hF;
  return 1'b1;
endfunction

// Fragment beat fields

static function automatic bit in_footprint(input int rate, input int sub_x, input int sub_y,
                                    input int dx, input int dy);
  case (rate)
    0: return dx == sub_x && dy == sub_y;
    1: return dy == sub_y;
    2: return dx == sub_x;
    default: return 1'b1;
  endcase
endfunction

static function automatic logic [287:0] make_blend(input int quad_x, input int quad_y, input int rate,
                                            input int sub_x, input int sub_y, input int coverage,
                                            input int mask, input int set,
                                            input logic [255:0] colors);
  logic [287:0] beat;
  beat = '0;
  beat[255:0] = colors;
  beat[263:256] = mask[7:0];
  beat[267:264] = coverage[3:0];
  beat[269:268] = rate[1:0];
  beat[270] = sub_x[0];
  beat[271] = sub_y[0];
  beat[275:272] = quad_x[3:0];
  beat[278:276] = quad_y[2:0];
  beat[279] = set[0];
  beat[281:280] = 2'd0;
  beat[287:282] = 6'($urandom);
  return beat;
endfunction

// Fill every field but opcode and mask with noise, since a command reads only those
static function automatic logic [287:0] make_command(input int opcode, input int mask);
  logic [287:0] beat;
  for (int word = 0; word < 9; word++) beat[32*word +: 32] = $urandom;
  beat[263:256] = mask[7:0];
  beat[281:280] = opcode[1:0];
  return beat;
endfunction

static function automatic int count_ops(input logic [287:0] beat);
  int ops;
  ops = 0;
  for (int dy = 0; dy < 2; dy++)
    for (int dx = 0; dx < 2; dx++)
      if (in_footprint(beat[269:268], beat[270], beat[271], dx, dy) && beat[264 + 2*dy + dx])
        ops += $countones(beat[263:256]);
  return ops;
endfunction

static function automatic void model_reset_state();
  for (int t = 0; t < 8; t++) begin
    for (int p = 0; p < 512; p++) tile_known[t][p] = 1'b0;
    active_state[0][t] = DEFAULT_STATE;
    active_state[1][t] = DEFAULT_STATE;
    active_clear[t] = 32'h0;
  end
  active_constant[0] = 32'h0;
  active_constant[1] = 32'h0;
  model_fragments = 0;
  model_operations = 0;
  model_saturate_operations = 0;
  model_load_error = 1'b0;
  model_load_error_known = 1'b1;
  model_idle_seen = 1'b1;
  model_busy_edge = -1;
  model_blend_behind_load = 1'b0;
endfunction

// Clear the load error when a beat is accepted by an idle block. Before revision C the bit stayed until a core
// reset. The bench knows that the block is idle once a settled STATUS read has shown IDLE since the last
// beat. It knows that the block is busy while a LOAD or FLUSH has beats left, at the edge after any beat,
// and up to the write of a BLEND, which comes nine edges after it enters X1 at the earliest. Between the
// two a set bit becomes unknown, and no check may read it then.
static function automatic void model_leave_idle(input longint accept_edge, input int opcode, input bit blend_ops,
                                                input bit stream_busy, input bit load_busy);
  if (model_idle_seen) begin
    model_load_error = 1'b0;
    model_load_error_known = 1'b1;
  end else if (!stream_busy && accept_edge > model_busy_edge && model_load_error) begin
    model_load_error_known = 1'b0;
  end
  model_idle_seen = 1'b0;

  // Extend the busy time
  if (accept_edge + 1 > model_busy_edge) model_busy_edge = accept_edge + 1;
  if (opcode == OP_LOAD) model_blend_behind_load = 1'b0;
  if (blend_ops && load_busy) model_blend_behind_load = 1'b1;
  else if (blend_ops && accept_edge + 9 > model_busy_edge) model_busy_edge = accept_edge + 9;
endfunction

// Note the last load beat. A BLEND queued right behind the LOAD enters X1 after that edge.
static function automatic void model_load_end(input longint end_edge);
  if (model_blend_behind_load && end_edge + 9 > model_busy_edge) model_busy_edge = end_edge + 9;
  model_blend_behind_load = 1'b0;
endfunction

static function automatic void model_blend(input logic [287:0] beat);
  int set, x, y;
  logic [26:0] state;
  set = beat[279];
  model_fragments++;
  model_operations += count_ops(beat);
  for (int dy = 0; dy < 2; dy++)
    for (int dx = 0; dx < 2; dx++) begin
      if (!in_footprint(beat[269:268], beat[270], beat[271], dx, dy)) continue;
      if (!beat[264 + 2*dy + dx]) continue;
      x = 2 * beat[275:272] + dx;
      y = 2 * beat[278:276] + dy;
      for (int t = 0; t < 8; t++) begin
        if (!beat[256 + t]) continue;
        state = active_state[set][t];
        if (!tile_known[t][32*y + x] && state_reads_dest(state)) continue;
        if (state_uses_saturate(state)) model_saturate_operations++;
        tile_pixel[t][32*y + x] = blend_pixel(state, active_constant[set], beat[32*t +: 32],
                                              tile_pixel[t][32*y + x]);
        tile_known[t][32*y + x] = 1'b1;
      end
    end
endfunction

static function automatic void model_clear(input int mask);
  for (int t = 0; t < 8; t++)
    if (mask[t])
      for (int p = 0; p < 512; p++) begin
        tile_pixel[t][p] = active_clear[t];
        tile_known[t][p] = 1'b1;
      end
endfunction

// Pixel index of quad word: row 0 in bits 63:0, even x in the low half
static function automatic int quad_pixel(input int beat_index, input int slot);
  int quad_x, quad_y;
  quad_x = beat_index % 16;
  quad_y = beat_index / 16;
  return 32 * (2*quad_y + slot/2) + 2*quad_x + slot%2;
endfunction
