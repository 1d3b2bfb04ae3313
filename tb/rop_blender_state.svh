// Tile blender scoreboard state

localparam logic [26:0] DEFAULT_STATE = 27'h7800202;

// Tile and active state

logic [31:0] tile_pixel [8][512];
bit          tile_known [8][512];
logic [26:0] active_state [2][8];
logic [31:0] active_constant [2];
logic [31:0] active_clear [8];
longint      model_fragments;
longint      model_operations;
longint      model_saturate_operations;
bit          model_load_error;
bit          model_load_error_known;
bit          model_idle_seen;
longint      model_busy_edge;
bit          model_blend_behind_load;


// Reference vectors
logic [26:0] vector_state [$];
logic [31:0] vector_constant [$], vector_source [$], vector_dest [$], vector_expected [$];
