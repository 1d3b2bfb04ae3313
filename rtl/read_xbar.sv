// Bank read data to the lanes

module read_xbar
  import rop_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,
  input  logic                              stall,

  // X2 group
  input  logic [LANES-1:0]                  x2_lane_valid,
  input  logic [LANES-1:0][COLOR_WIDTH-1:0] x2_lane_source,
  input  logic [LANES-1:0][2:0]             x2_lane_target,
  input  logic [LANES-1:0][2:0]             x2_lane_bank,
  input  logic [LANES-1:0]                  x2_lane_dx,
  input  logic                              x2_set,

  // Active blend state
  input  logic [SET_WIDTH-1:0]              active_set0,
  input  logic [SET_WIDTH-1:0]              active_set1,

  // Bank read data in the I cycle
  input  logic [BANKS-1:0][WORD_WIDTH-1:0]  read_data,

  // Lane inputs in the I cycle
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][COLOR_WIDTH-1:0] lane_source,
  output logic [LANES-1:0][STATE_WIDTH-1:0] lane_state,
  output logic [LANES-1:0][COLOR_WIDTH-1:0] lane_constant,
  output logic [LANES-1:0][COLOR_WIDTH-1:0] lane_destination,
  output logic [LANES-1:0][COLOR_WIDTH-1:0] lane_other,
  output logic [LANES-1:0][2:0]             lane_bank,
  output logic [LANES-1:0]                  lane_dx,
  output logic [2:0]                        operation_count
);

  logic                   issue;
  logic                   i_clk;
  logic [SET_WIDTH-1:0]   selected_set;
  logic [COLOR_WIDTH-1:0] group_constant;

  assign issue = (|x2_lane_valid) & ~stall;

  // Pick the state set of the group
  assign selected_set = x2_set ? active_set1 : active_set0;

  // Lane valid bits take a bubble when stalled
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= x2_lane_valid & {LANES{~stall}};
    end
  end

  // I lane registers
  clock_gate i_gate (
    .clk(clk),
    .enable(issue | reset),
    .test_enable(test_enable),
    .gated_clk(i_clk)
  );

  always_ff @(posedge i_clk) begin
    if (reset) begin
      lane_source <= '0;
      lane_state <= '0;
      group_constant <= '0;
      lane_bank <= '0;
      lane_dx <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_source[lane] <= x2_lane_source[lane];
        lane_state[lane] <= selected_set[STATE_WIDTH*x2_lane_target[lane] +: STATE_WIDTH];
        lane_bank[lane] <= x2_lane_bank[lane];
        lane_dx[lane] <= x2_lane_dx[lane];
      end
      group_constant <= selected_set[CONSTANT_LSB +: COLOR_WIDTH];
    end
  end

  // One constant serves every lane of a group
  assign lane_constant = {LANES{group_constant}};

  // Select the lane's pixel and the other pixel of its word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WORD_WIDTH-1:0] word;
      word = read_data[lane_bank[lane]];
      lane_destination[lane] = lane_dx[lane] ? word[63:32] : word[31:0];
      lane_other[lane] = lane_dx[lane] ? word[31:0] : word[63:32];
    end
  end

  // Count the operations issued into I
  always_comb begin
    operation_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      operation_count = operation_count + {2'b00, lane_valid[lane]};
    end
  end

endmodule
