// Blend lane

module blend_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        valid,
  input  logic [31:0] source,
  input  logic [31:0] destination,
  input  logic [26:0] state,
  input  logic [31:0] constant,
  output logic        result_valid,
  output logic [31:0] result
);

  localparam logic [2:0] MODE_ADD = 3'd0;
  localparam logic [2:0] MODE_SUBTRACT = 3'd1;
  localparam logic [2:0] MODE_REVERSE_SUBTRACT = 3'd2;
  localparam logic [2:0] MODE_MIN = 3'd3;
  localparam logic [2:0] MODE_MAX = 3'd4;
  localparam logic [2:0] MODE_SOURCE = 3'd5;
  localparam logic [2:0] MODE_DESTINATION = 3'd6;

  function automatic logic [7:0] factor_value(
    input logic [3:0] code,
    input logic [7:0] source_channel,
    input logic [7:0] destination_channel,
    input logic [7:0] source_alpha,
    input logic [7:0] destination_alpha,
    input logic [7:0] constant_channel,
    input logic [7:0] constant_alpha,
    input logic       alpha_channel
  );
    case (code)
      4'd1: factor_value = 8'd255;
      4'd2: factor_value = source_channel;
      4'd3: factor_value = ~source_channel;
      4'd4: factor_value = destination_channel;
      4'd5: factor_value = ~destination_channel;
      4'd6: factor_value = source_alpha;
      4'd7: factor_value = ~source_alpha;
      4'd8: factor_value = destination_alpha;
      4'd9: factor_value = ~destination_alpha;
      4'd10: factor_value = constant_channel;
      4'd11: factor_value = ~constant_channel;
      4'd12: factor_value = constant_alpha;
      4'd13: factor_value = ~constant_alpha;
      // Source alpha saturate: stage B1 replaces source alpha with 255 - destination alpha on a carry
      4'd14: factor_value = alpha_channel ? 8'd255 : source_alpha;
      default: factor_value = 8'd0;
    endcase
  endfunction

  function automatic logic [2:0] channel_mode(
    input logic       enable,
    input logic       write,
    input logic [2:0] operation
  );
    if (!write) begin
      channel_mode = MODE_DESTINATION;
    end else if (!enable) begin
      channel_mode = MODE_SOURCE;
    end else begin
      case (operation)
        3'd1: channel_mode = MODE_SUBTRACT;
        3'd2: channel_mode = MODE_REVERSE_SUBTRACT;
        3'd3: channel_mode = MODE_MIN;
        3'd4: channel_mode = MODE_MAX;
        default: channel_mode = MODE_ADD;
      endcase
    end
  endfunction

  // Full-adder row: carry in the upper half, sum in the lower
  function automatic logic [31:0] compress(
    input logic [15:0] x,
    input logic [15:0] y,
    input logic [15:0] z
  );
    logic [15:0] sum;
    logic [15:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  // Product plus the rounding constant 128 in carry-save form.
  // Only carry bits 14:5 are returned, because this tree never sets the others.
  function automatic logic [25:0] product_carry_save(
    input logic [7:0] a,
    input logic [7:0] b
  );
    logic [15:0] row [9];
    logic [15:0] sum [6];
    logic [15:0] carry [6];
    logic [9:0]  majority;
    for (int i = 0; i < 8; i++) begin
      row[i] = b[i] ? {8'd0, a} << i : 16'd0;
    end
    row[8] = 16'd128;
    {carry[0], sum[0]} = compress(row[0], row[1], row[2]);
    {carry[1], sum[1]} = compress(row[3], row[4], row[5]);
    {carry[2], sum[2]} = compress(row[6], row[7], row[8]);
    {carry[3], sum[3]} = compress(sum[0], carry[0], sum[1]);
    {carry[4], sum[4]} = compress(carry[1], sum[2], carry[2]);
    {carry[5], sum[5]} = compress(sum[3], carry[3], sum[4]);
    majority = (sum[5][13:4] & carry[5][13:4]) | (sum[5][13:4] & carry[4][13:4]) | (carry[5][13:4] & carry[4][13:4]);
    product_carry_save = {majority, sum[5] ^ carry[5] ^ carry[4]};
  endfunction

  function automatic logic [7:0] unweighted(
    input logic [2:0] mode,
    input logic [7:0] s,
    input logic [7:0] d
  );
    case (mode)
      MODE_MIN: unweighted = s < d ? s : d;
      MODE_MAX: unweighted = s > d ? s : d;
      MODE_SOURCE: unweighted = s;
      default: unweighted = d;
    endcase
  endfunction

  // Divide by 255 with rounding: the sum already holds p + 128
  function automatic logic [7:0] divide(
    input logic [15:0] sum,
    input logic [15:0] carry
  );
    logic [15:0] rounded;
    logic [15:0] total;
    rounded = sum + carry;
    total = rounded + (rounded >> 8);
    divide = 8'(total >> 8);
  endfunction

  // Operation of B3: 0 ADD, 1 SUBTRACT, 2 REVERSE_SUBTRACT, 3 the unweighted result
  function automatic logic [1:0] final_operation(
    input logic [2:0] mode
  );
    case (mode)
      MODE_ADD: final_operation = 2'd0;
      MODE_SUBTRACT: final_operation = 2'd1;
      MODE_REVERSE_SUBTRACT: final_operation = 2'd2;
      default: final_operation = 2'd3;
    endcase
  endfunction

  function automatic logic [7:0] combine(
    input logic [1:0] operation,
    input logic [7:0] s,
    input logic [7:0] d,
    input logic [7:0] bypass
  );
    logic [8:0] sum;
    logic [8:0] difference;
    logic [8:0] reverse;
    sum = {1'b0, s} + {1'b0, d};
    difference = {1'b0, s} - {1'b0, d};
    reverse = {1'b0, d} - {1'b0, s};
    case (operation)
      2'd0: combine = sum[8] ? 8'd255 : sum[7:0];
      2'd1: combine = difference[8] ? 8'd0 : difference[7:0];
      2'd2: combine = reverse[8] ? 8'd0 : reverse[7:0];
      default: combine = bypass;
    endcase
  endfunction

  // Stage R: factor selection

  logic        r_valid;
  logic [31:0] r_source;
  logic [31:0] r_destination;
  logic [31:0] r_source_factor;
  logic [31:0] r_destination_factor;
  logic [11:0] r_mode;
  logic        r_saturate_carry;
  logic        r_source_saturate;
  logic        r_destination_saturate;
  logic        r_clk;

  logic [31:0] source_factor;
  logic [31:0] destination_factor;
  logic [11:0] mode;
  logic [8:0]  alpha_sum;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      source_factor[8*c +: 8] = factor_value(c == 3 ? state[12:9] : state[4:1],
                                             source[8*c +: 8], destination[8*c +: 8],
                                             source[31:24], destination[31:24],
                                             constant[8*c +: 8], constant[31:24], c == 3);
      destination_factor[8*c +: 8] = factor_value(c == 3 ? state[16:13] : state[8:5],
                                                  source[8*c +: 8], destination[8*c +: 8],
                                                  source[31:24], destination[31:24],
                                                  constant[8*c +: 8], constant[31:24], c == 3);
      mode[3*c +: 3] = channel_mode(state[0], state[23+c], c == 3 ? state[22:20] : state[19:17]);
    end
    alpha_sum = {1'b0, source[31:24]} + {1'b0, destination[31:24]};
  end

  // Load each stage on an operation, and once more to clear its valid bit behind the last one.
  // Every gate stays open during reset so that the valid bits clear.
  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (valid || r_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_valid <= valid && !reset;
    r_source <= source;
    r_destination <= destination;
    r_source_factor <= source_factor;
    r_destination_factor <= destination_factor;
    r_mode <= mode;
    r_saturate_carry <= alpha_sum[8];
    r_source_saturate <= state[4:1] == 4'd14;
    r_destination_saturate <= state[8:5] == 4'd14;
  end

  // Stage B1: products to carry-save form, unweighted results

  logic                b1_valid;
  logic [3:0][15:0]    b1_source_sum;
  logic [3:0][14:5]    b1_source_carry;
  logic [3:0][15:0]    b1_destination_sum;
  logic [3:0][14:5]    b1_destination_carry;
  logic [31:0]         b1_bypass;
  logic [7:0]          b1_operation;
  logic                b1_clk;

  logic [3:0][25:0]    source_product;
  logic [3:0][25:0]    destination_product;
  logic [31:0]         bypass;
  logic [7:0]          operation;
  logic [31:0]         source_weight;
  logic [31:0]         destination_weight;

  // Complete the saturate factor
  // For code 14 the colour factor registers hold source alpha. Where source alpha plus destination alpha
  // carries, min(source alpha, 255 - destination alpha) is 255 - destination alpha instead.
  always_comb begin
    source_weight = r_source_factor;
    destination_weight = r_destination_factor;
    for (int c = 0; c < 3; c++) begin
      if (r_source_saturate && r_saturate_carry) begin
        source_weight[8*c +: 8] = ~r_destination[31:24];
      end
      if (r_destination_saturate && r_saturate_carry) begin
        destination_weight[8*c +: 8] = ~r_destination[31:24];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      source_product[c] = product_carry_save(r_source[8*c +: 8], source_weight[8*c +: 8]);
      destination_product[c] = product_carry_save(r_destination[8*c +: 8], destination_weight[8*c +: 8]);
      bypass[8*c +: 8] = unweighted(r_mode[3*c +: 3], r_source[8*c +: 8], r_destination[8*c +: 8]);
      operation[2*c +: 2] = final_operation(r_mode[3*c +: 3]);
    end
  end

  clock_gate u_b1_gate (
    .clk         (clk),
    .enable      (r_valid || b1_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_valid <= r_valid && !reset;
    for (int c = 0; c < 4; c++) begin
      b1_source_sum[c] <= source_product[c][15:0];
      b1_source_carry[c] <= source_product[c][25:16];
      b1_destination_sum[c] <= destination_product[c][15:0];
      b1_destination_carry[c] <= destination_product[c][25:16];
    end
    b1_bypass <= bypass;
    b1_operation <= operation;
  end

  // Stage B2: final additions and divide by 255

  logic        b2_valid;
  logic [31:0] b2_source_term;
  logic [31:0] b2_destination_term;
  logic [31:0] b2_bypass;
  logic [7:0]  b2_operation;
  logic        b2_clk;

  logic [31:0] source_term;
  logic [31:0] destination_term;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      source_term[8*c +: 8] = divide(b1_source_sum[c], {1'b0, b1_source_carry[c], 5'd0});
      destination_term[8*c +: 8] = divide(b1_destination_sum[c], {1'b0, b1_destination_carry[c], 5'd0});
    end
  end

  clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b1_valid || b2_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_valid <= b1_valid && !reset;
    b2_source_term <= source_term;
    b2_destination_term <= destination_term;
    b2_bypass <= b1_bypass;
    b2_operation <= b1_operation;
  end

  // Stage B3: operation, saturation, write mask

  logic        b3_valid;
  logic [31:0] b3_result;
  logic        b3_clk;

  logic [31:0] blended;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      blended[8*c +: 8] = combine(b2_operation[2*c +: 2], b2_source_term[8*c +: 8],
                                  b2_destination_term[8*c +: 8], b2_bypass[8*c +: 8]);
    end
  end

  clock_gate u_b3_gate (
    .clk         (clk),
    .enable      (b2_valid || b3_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (b3_clk)
  );

  always_ff @(posedge b3_clk) begin
    b3_valid <= b2_valid && !reset;
    b3_result <= blended;
  end

  assign result_valid = b3_valid;
  assign result = b3_result;

endmodule
