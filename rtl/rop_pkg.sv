// Tile blender constants

package rop_pkg;

  // Fragment beat fields
  localparam int BEAT_WIDTH = 288;
  localparam int COLOR_WIDTH = 32;
  localparam int TARGETS = 8;
  localparam int MASK_LSB = 256;
  localparam int COVERAGE_LSB = 264;
  localparam int RATE_LSB = 268;
  localparam int SUB_X_BIT = 270;
  localparam int SUB_Y_BIT = 271;
  localparam int QUAD_X_LSB = 272;
  localparam int QUAD_Y_LSB = 276;
  localparam int STATE_SET_BIT = 279;
  localparam int OPCODE_LSB = 280;

  // The reserved bits 287:282 are never stored.
  localparam int STORED_WIDTH = 282;

  // Opcodes
  localparam logic [1:0] OPCODE_BLEND = 2'd0;
  localparam logic [1:0] OPCODE_LOAD = 2'd1;
  localparam logic [1:0] OPCODE_CLEAR = 2'd2;
  localparam logic [1:0] OPCODE_FLUSH = 2'd3;

  // Shading rates
  localparam logic [1:0] RATE_1X1 = 2'd0;
  localparam logic [1:0] RATE_2X1 = 2'd1;
  localparam logic [1:0] RATE_1X2 = 2'd2;
  localparam logic [1:0] RATE_2X2 = 2'd3;

  // Blend state
  localparam int STATE_WIDTH = 27;

  // Configuration groups
  localparam int SET_WIDTH = 248;
  localparam int CONSTANT_LSB = 216;
  localparam int CLEAR_WIDTH = 256;

  // Factor codes
  localparam logic [3:0] FACTOR_ZERO = 4'd0;
  localparam logic [3:0] FACTOR_ONE = 4'd1;
  localparam logic [3:0] FACTOR_SRC_COLOR = 4'd2;
  localparam logic [3:0] FACTOR_ONE_MINUS_SRC_COLOR = 4'd3;
  localparam logic [3:0] FACTOR_DST_COLOR = 4'd4;
  localparam logic [3:0] FACTOR_ONE_MINUS_DST_COLOR = 4'd5;
  localparam logic [3:0] FACTOR_SRC_ALPHA = 4'd6;
  localparam logic [3:0] FACTOR_ONE_MINUS_SRC_ALPHA = 4'd7;
  localparam logic [3:0] FACTOR_DST_ALPHA = 4'd8;
  localparam logic [3:0] FACTOR_ONE_MINUS_DST_ALPHA = 4'd9;
  localparam logic [3:0] FACTOR_CONSTANT_COLOR = 4'd10;
  localparam logic [3:0] FACTOR_ONE_MINUS_CONSTANT_COLOR = 4'd11;
  localparam logic [3:0] FACTOR_CONSTANT_ALPHA = 4'd12;
  localparam logic [3:0] FACTOR_ONE_MINUS_CONSTANT_ALPHA = 4'd13;
  localparam logic [3:0] FACTOR_SRC_ALPHA_SATURATE = 4'd14;

  // Operation codes
  localparam logic [2:0] OPERATION_ADD = 3'd0;
  localparam logic [2:0] OPERATION_SUBTRACT = 3'd1;
  localparam logic [2:0] OPERATION_REVERSE_SUBTRACT = 3'd2;
  localparam logic [2:0] OPERATION_MIN = 3'd3;
  localparam logic [2:0] OPERATION_MAX = 3'd4;

  // Tile memory
  localparam int BANKS = 8;
  localparam int WORD_WIDTH = 64;

endpackage
