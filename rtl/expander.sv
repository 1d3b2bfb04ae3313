// Operation expander and issue groups

module expander
  import rop_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  // Skid buffer head
  input  logic                          head_valid,
  input  logic [STORED_WIDTH-1:0]       head_data,
  input  logic [3:0]                    head_pixels,
  output logic                          take,

  // Scheduler
  input  logic                          stall,
  input  logic [BANKS-1:0]              write_banks_ahead,
  output logic [BANKS-1:0][1:0]         next_pixels,
  output logic [BANKS-1:0][7:0]         next_address,
  output logic                          command_waiting,
  output logic [1:0]                    command_opcode,
  output logic [TARGETS-1:0]            command_mask,
  input  logic                          command_start,
  input  logic                          command_done,

  // X2 group
  output logic [BANKS-1:0][1:0]         x2_pixels,
  output logic [BANKS-1:0][7:0]         x2_address,
  output logic [LANES-1:0]              x2_lane_valid,
  output logic [LANES-1:0][COLOR_WIDTH-1:0] x2_lane_source,
  output logic [LANES-1:0][2:0]         x2_lane_target,
  output logic [LANES-1:0][2:0]         x2_lane_bank,
  output logic [LANES-1:0]              x2_lane_dx,
  output logic                          x2_set,

  // Occupancy
  output logic                          x1_valid,
  output logic                          x1_blend
);

  localparam int OPERATIONS = 32;
  localparam int WORDS = 16;
  localparam int CANDIDATES = 4;

  // Start row 1 at target 7 at five lanes and at target 3 at three lanes
  // At five lanes row-1 target 7 shares its bank with row-0 target 0. Left last in a full quad, it falls
  // to the seventh group, which skips the banks of the first group, and the quad takes 8 cycles. At three
  // lanes a stream of full quads writes row 1 of one beat while the next beat forms its row-0 groups. From
  // target 0 some of those words share banks with the new groups, and one beat in eight needs a twelfth
  // group. From target 3 no group meets the write of the group issued six cycles before it. Four and six
  // lanes gain nothing from another start.
  localparam int ROW1_FIRST = (LANES == 5) ? 7 : (LANES == 3) ? 3 : 0;

  // X1 beat
  logic                               x1_command;
  logic                               x1_started;
  logic [1:0]                         x1_opcode;
  logic [TARGETS-1:0]                 x1_mask;
  logic [TARGETS-1:0][COLOR_WIDTH-1:0] x1_colors;
  logic                               x1_set;
  logic [3:0]                         x1_quad_x;
  logic [2:0]                         x1_quad_y;
  logic [OPERATIONS-1:0]              x1_remaining;

  // X1 next group
  logic [OPERATIONS-1:0]              x1_taken;
  logic                               x1_last;
  logic [CANDIDATES-1:0]              x1_first;
  logic [CANDIDATES-1:0]              x1_second;
  logic [CANDIDATES-1:0][3:0]         x1_position;
  logic [CANDIDATES-1:0][2:0]         x1_target;
  logic [CANDIDATES-1:0]              x1_first_dx;
  logic [CANDIDATES-1:0]              x1_dy;

  // Next group by lane and by bank
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][2:0]              lane_target;
  logic [LANES-1:0]                   lane_dx;
  logic [LANES-1:0]                   lane_dy;
  logic [BANKS-1:0][1:0]              group_pixels;
  logic [BANKS-1:0][2:0]              group_target;

  // Head fields
  logic [1:0]                         head_opcode;
  logic [TARGETS-1:0]                 head_mask;
  logic [OPERATIONS-1:0]              head_operations;
  logic                               head_command;

  // Stage control
  logic                               advance;
  logic                               x1_free;
  logic                               x1_group_load;
  logic                               x1_beat_clk;
  logic                               x1_group_clk;
  logic                               x2_clk;

  // Group formation
  typedef struct packed {
    logic [OPERATIONS-1:0]         taken;
    logic                          last;
    logic [CANDIDATES-1:0]         first;
    logic [CANDIDATES-1:0]         second;
    logic [CANDIDATES-1:0][3:0]    position;
    logic [CANDIDATES-1:0][2:0]    target;
    logic [CANDIDATES-1:0]         first_dx;
    logic [CANDIDATES-1:0]         dy;
  } group_t;

  group_t                             head_group;
  group_t                             rest_group;
  logic [OPERATIONS-1:0]              head_blocked;
  logic [OPERATIONS-1:0]              rest_blocked;
  group_t                             next_group;

  // Decode the head beat
  assign head_opcode = head_data[OPCODE_LSB +: 2];
  assign head_mask = head_data[MASK_LSB +: TARGETS];
  assign head_command = (head_opcode != OPCODE_BLEND) & (|head_mask);

  // List the operations by row, then target, then column
  always_comb begin
    for (int dy = 0; dy < 2; dy++) begin
      for (int target = 0; target < TARGETS; target++) begin
        for (int dx = 0; dx < 2; dx++) begin
          head_operations[dy*16 + target*2 + dx] = head_pixels[dy*2 + dx]
                                                 & head_mask[target]
                                                 & (head_opcode == OPCODE_BLEND);
        end
      end
    end
  end

  // Stage control
  assign advance = x1_valid & ~x1_command & ~stall;
  assign x1_free = ~x1_valid | (advance & x1_last) | command_done;
  assign take = x1_free & head_valid & ~stall;
  assign x1_group_load = take | advance;

  // Form the next group from both sources and pick one late, because take has a large fan-out
  // Leave out the banks that W writes when the group reaches X2 and issues.
  // A group formed now issues two cycles later unless X2 stalls, and W then writes the words that
  // stand in B2 now. Skipping those banks turns most bank conflicts into a smaller group, and a group
  // left empty is a bubble instead of a stall. A group held by a stall is still checked by the
  // scheduler, so this choice affects cycles only.
  assign head_blocked = blocked_operations(write_banks_ahead, head_data[QUAD_Y_LSB +: 2]);
  assign rest_blocked = blocked_operations(write_banks_ahead, x1_quad_y[1:0]);

  always_comb begin
    head_group = form_group(head_operations & ~head_blocked);
    head_group.last = head_group.last & ~(|(head_operations & head_blocked));
    rest_group = form_group(x1_remaining & ~rest_blocked);
    rest_group.last = rest_group.last & ~(|(x1_remaining & rest_blocked));
  end
  assign next_group = take ? head_group : rest_group;

  // X1 beat registers
  clock_gate x1_beat_gate (
    .clk(clk),
    .enable(take | reset),
    .test_enable(test_enable),
    .gated_clk(x1_beat_clk)
  );

  always_ff @(posedge x1_beat_clk) begin
    if (reset) begin
      x1_opcode <= OPCODE_BLEND;
      x1_mask <= '0;
      x1_colors <= '0;
      x1_set <= 1'b0;
      x1_quad_x <= '0;
      x1_quad_y <= '0;
    end else begin
      x1_opcode <= head_opcode;
      x1_mask <= head_mask;
      x1_colors <= head_data[TARGETS*COLOR_WIDTH-1:0];
      x1_set <= head_data[STATE_SET_BIT];
      x1_quad_x <= head_data[QUAD_X_LSB +: 4];
      x1_quad_y <= head_data[QUAD_Y_LSB +: 3];
    end
  end

  // X1 group registers
  clock_gate x1_group_gate (
    .clk(clk),
    .enable(x1_group_load | reset),
    .test_enable(test_enable),
    .gated_clk(x1_group_clk)
  );

  always_ff @(posedge x1_group_clk) begin
    if (reset) begin
      x1_remaining <= '0;
      x1_first <= '0;
      x1_second <= '0;
      x1_position <= '0;
      x1_target <= '0;
      x1_first_dx <= '0;
      x1_dy <= '0;
      x1_taken <= '0;
      x1_last <= 1'b0;
    end else begin
      x1_remaining <= (take ? head_operations : x1_remaining) & ~next_group.taken;
      x1_first <= next_group.first;
      x1_second <= next_group.second;
      x1_position <= next_group.position;
      x1_target <= next_group.target;
      x1_first_dx <= next_group.first_dx;
      x1_dy <= next_group.dy;
      x1_taken <= next_group.taken;
      x1_last <= next_group.last;
    end
  end

  // X1 occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      x1_valid <= 1'b0;
      x1_command <= 1'b0;
      x1_started <= 1'b0;
    end else if (take) begin
      x1_valid <= 1'b1;
      x1_command <= head_command;
      x1_started <= 1'b0;
    end else if (x1_free) begin
      x1_valid <= 1'b0;
      x1_command <= 1'b0;
      x1_started <= 1'b0;
    end else if (command_start) begin
      x1_started <= 1'b1;
    end
  end

  // Map the next group's words onto banks, bank = (target + 2 quad_y + row) mod 8
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] row0_target;
      logic [2:0] row1_target;
      logic [1:0] row0_pixels;
      logic [1:0] row1_pixels;
      row0_target = 3'(bank) - {x1_quad_y[1:0], 1'b0};
      row1_target = row0_target - 3'd1;
      row0_pixels = x1_taken[2*row0_target +: 2];
      row1_pixels = x1_taken[16 + 2*row1_target +: 2];
      group_pixels[bank] = row0_pixels | row1_pixels;
      group_target[bank] = (|row0_pixels) ? row0_target : row1_target;
    end
  end

  // Next group for the stall decision
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_pixels[bank] = group_pixels[bank] & {2{x1_valid & ~x1_command}};
      next_address[bank] = {group_target[bank], x1_quad_y[2], x1_quad_x};
    end
  end

  // Commands
  assign command_waiting = x1_valid & x1_command & ~x1_started;
  assign command_opcode = x1_opcode;
  assign command_mask = x1_mask;
  assign x1_blend = x1_valid & (x1_opcode == OPCODE_BLEND);

  // Pack the next group into lanes in issue order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_target[lane] = 3'd0;
      lane_dx[lane] = 1'b0;
      lane_dy[lane] = 1'b0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        logic first_here;
        logic second_here;
        first_here = x1_first[candidate] & (x1_position[candidate] == 4'(lane));
        second_here = x1_second[candidate] & (x1_position[candidate] + 4'd1 == 4'(lane));
        lane_valid[lane] = lane_valid[lane] | first_here | second_here;
        lane_target[lane] = lane_target[lane] | ({3{first_here | second_here}} & x1_target[candidate]);
        lane_dx[lane] = lane_dx[lane] | (first_here & x1_first_dx[candidate]) | second_here;
        lane_dy[lane] = lane_dy[lane] | ((first_here | second_here) & x1_dy[candidate]);
      end
    end
  end

  // X2 group registers, held while stalled
  clock_gate x2_gate (
    .clk(clk),
    .enable(~stall | reset),
    .test_enable(test_enable),
    .gated_clk(x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    if (reset) begin
      x2_pixels <= '0;
      x2_address <= '0;
      x2_lane_valid <= '0;
      x2_lane_source <= '0;
      x2_lane_target <= '0;
      x2_lane_bank <= '0;
      x2_lane_dx <= '0;
      x2_set <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        x2_pixels[bank] <= next_pixels[bank];
        x2_address[bank] <= next_address[bank];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        x2_lane_valid[lane] <= lane_valid[lane] & advance;
        x2_lane_source[lane] <= x1_colors[lane_target[lane]];
        x2_lane_target[lane] <= lane_target[lane];
        x2_lane_bank[lane] <= lane_target[lane] + {x1_quad_y[1:0], 1'b0} + {2'b00, lane_dy[lane]};
        x2_lane_dx[lane] <= lane_dx[lane];
      end
      x2_set <= x1_set;
    end
  end

  // Take the next group from the front of an operation list
  function automatic group_t form_group(input logic [OPERATIONS-1:0] operations);
    logic [WORDS-1:0]                 word_any;
    logic [WORDS-1:0]                 word_both;
    logic [WORDS-1:0]                 word_first_dx;
    logic [WORDS-1:0][4:0]            count_level [0:4];
    logic [WORDS-1:0][4:0]            words_ahead;
    logic [CANDIDATES-1:0][WORDS-1:0] pick;
    logic [CANDIDATES-1:0]            candidate_exists;
    logic [CANDIDATES-1:0]            candidate_both;
    logic [CANDIDATES-1:0]            candidate_first_dx;
    logic [CANDIDATES-1:0]            candidate_dy;
    logic [CANDIDATES-1:0][2:0]       candidate_target;
    logic [CANDIDATES-1:0]            candidate_conflict;
    logic [CANDIDATES-1:0]            take_first;
    logic [CANDIDATES-1:0]            take_second;
    logic [CANDIDATES-1:0][3:0]       position;
    logic [3:0]                       count;
    logic                             closed;
    group_t                           group;

    // Split operations into words, word = row*8 + target
    for (int word = 0; word < WORDS; word++) begin
      word_any[word] = operations[2*word] | operations[2*word + 1];
      word_both[word] = operations[2*word] & operations[2*word + 1];
      word_first_dx[word] = ~operations[2*word];
    end

    // Count the nonempty words ahead of each word in issue order as a thermometer, saturating at five
    for (int position = 0; position < WORDS; position++) begin
      count_level[0][position] = {4'b0000, word_any[issue_word(position)]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int position = 0; position < WORDS; position++) begin
        if (position >= (1 << level)) begin
          count_level[level + 1][position] = add_thermometer(count_level[level][position],
                                                             count_level[level][position - (1 << level)]);
        end else begin
          count_level[level + 1][position] = count_level[level][position];
        end
      end
    end
    words_ahead[issue_word(0)] = 5'b00000;
    for (int position = 1; position < WORDS; position++) begin
      words_ahead[issue_word(position)] = count_level[4][position - 1];
    end

    // Pick the first four nonempty words
    for (int word = 0; word < WORDS; word++) begin
      pick[0][word] = word_any[word] & ~words_ahead[word][0];
      pick[1][word] = word_any[word] & words_ahead[word][0] & ~words_ahead[word][1];
      pick[2][word] = word_any[word] & words_ahead[word][1] & ~words_ahead[word][2];
      pick[3][word] = word_any[word] & words_ahead[word][2] & ~words_ahead[word][3];
    end

    // Describe each candidate word
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic [TARGETS-1:0] earlier_row0;
      candidate_exists[candidate] = |pick[candidate];
      candidate_both[candidate] = |(pick[candidate] & word_both);
      candidate_first_dx[candidate] = |(pick[candidate] & word_first_dx);
      candidate_dy[candidate] = |pick[candidate][WORDS-1:TARGETS];
      candidate_target[candidate] = 3'd0;
      for (int word = 0; word < WORDS; word++) begin
        candidate_target[candidate] = candidate_target[candidate] | ({3{pick[candidate][word]}} & 3'(word));
      end

      // Row-1 word t shares its bank with row-0 word t+1
      earlier_row0 = '0;
      for (int earlier = 0; earlier < candidate; earlier++) begin
        earlier_row0 = earlier_row0 | pick[earlier][TARGETS-1:0];
      end
      candidate_conflict[candidate] = 1'b0;
      for (int target = 0; target < TARGETS; target++) begin
        candidate_conflict[candidate] = candidate_conflict[candidate]
                                      | (pick[candidate][TARGETS + target] & earlier_row0[(target + 1) % TARGETS]);
      end
    end

    // Close the group at the lane limit or a bank conflict
    count = 4'd0;
    closed = 1'b0;
    group.last = ~count_level[4][WORDS-1][4];
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      position[candidate] = count;
      take_first[candidate] = candidate_exists[candidate] & ~closed & ~candidate_conflict[candidate] & (count < 4'(LANES));
      take_second[candidate] = take_first[candidate] & candidate_both[candidate] & (count + 4'd1 < 4'(LANES));
      count = count + {3'b000, take_first[candidate]} + {3'b000, take_second[candidate]};
      closed = closed | ~take_first[candidate] | (candidate_both[candidate] & ~take_second[candidate]);
      group.last = group.last & (~candidate_exists[candidate] | (take_first[candidate] & (~candidate_both[candidate] | take_second[candidate])));
    end

    // Mark the taken operations
    for (int word = 0; word < WORDS; word++) begin
      logic first_taken;
      logic second_taken;
      first_taken = 1'b0;
      second_taken = 1'b0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        first_taken = first_taken | (pick[candidate][word] & take_first[candidate]);
        second_taken = second_taken | (pick[candidate][word] & take_second[candidate]);
      end
      group.taken[2*word] = operations[2*word] & first_taken;
      group.taken[2*word + 1] = operations[2*word + 1] & (operations[2*word] ? second_taken : first_taken);
    end

    group.first = take_first;
    group.second = take_second;
    group.position = position;
    group.target = candidate_target;
    group.first_dx = candidate_first_dx;
    group.dy = candidate_dy;

    return group;
  endfunction

  // Word at a position of the issue order, word = row*8 + target
  function automatic int issue_word(input int position);
    if (position < TARGETS) return position;
    return TARGETS + (position - TARGETS + ROW1_FIRST) % TARGETS;
  endfunction

  // Operations whose word lies in one of the given banks, bank = (target + 2 quad_y + row) mod 8
  function automatic logic [OPERATIONS-1:0] blocked_operations(input logic [BANKS-1:0] banks,
                                                               input logic [1:0] quad_y_low);
    logic [OPERATIONS-1:0] blocked;
    for (int dy = 0; dy < 2; dy++) begin
      for (int target = 0; target < TARGETS; target++) begin
        logic [2:0] bank;
        bank = 3'(target) + {quad_y_low, 1'b0} + 3'(dy);
        blocked[dy*16 + target*2] = banks[bank];
        blocked[dy*16 + target*2 + 1] = banks[bank];
      end
    end
    return blocked;
  endfunction

  // Thermometer sum, bit k set when the count exceeds k
  function automatic logic [4:0] add_thermometer(input logic [4:0] left, input logic [4:0] right);
    logic [5:0] left_at_least;
    logic [5:0] right_at_least;
    logic [4:0] sum;
    left_at_least = {left, 1'b1};
    right_at_least = {right, 1'b1};
    for (int count = 1; count <= 5; count++) begin
      sum[count - 1] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        sum[count - 1] = sum[count - 1] | (left_at_least[part] & right_at_least[count - part]);
      end
    end
    return sum;
  endfunction

endmodule
