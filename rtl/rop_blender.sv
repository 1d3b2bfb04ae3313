// Tile blender top

module rop_blender
  import rop_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Fragment port
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [287:0] frag_data,

  // Tile load stream
  input  logic         ld_tvalid,
  output logic         ld_tready,
  input  logic [127:0] ld_tdata,
  input  logic         ld_tlast,

  // Tile flush stream
  output logic         fl_tvalid,
  input  logic         fl_tready,
  output logic [127:0] fl_tdata,
  output logic         fl_tlast,

  // Configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_port_reset;
  logic core_reset;
  logic apb_port_reset;
  logic apb_reset;

  // Skid buffer
  logic                    head_valid;
  logic [STORED_WIDTH-1:0] head_data;
  logic [3:0]              head_pixels;
  logic                    take;
  logic                    fragment_accepted;
  logic                    blend_waiting;
  logic                    skid_empty;

  // Expander and scheduler
  logic                              stall;
  logic [BANKS-1:0][1:0]             next_pixels;
  logic [BANKS-1:0][7:0]             next_address;
  logic                              command_waiting;
  logic [1:0]                        command_opcode;
  logic [TARGETS-1:0]                command_mask;
  logic                              command_start;
  logic                              command_done;
  logic [BANKS-1:0][1:0]             x2_pixels;
  logic [BANKS-1:0][7:0]             x2_address;
  logic [LANES-1:0]                  x2_lane_valid;
  logic [LANES-1:0][COLOR_WIDTH-1:0] x2_lane_source;
  logic [LANES-1:0][2:0]             x2_lane_target;
  logic [LANES-1:0][2:0]             x2_lane_bank;
  logic [LANES-1:0]                  x2_lane_dx;
  logic                              x2_set;
  logic                              x1_valid;
  logic                              x1_blend;
  logic [BANKS-1:0][1:0]             b3_pixels;
  logic [BANKS-1:0][7:0]             b3_address;
  logic [BANKS-1:0]                  b2_banks;
  logic                              window_busy;

  // Lanes
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][COLOR_WIDTH-1:0] lane_source;
  logic [LANES-1:0][STATE_WIDTH-1:0] lane_state;
  logic [LANES-1:0][COLOR_WIDTH-1:0] lane_constant;
  logic [LANES-1:0][COLOR_WIDTH-1:0] lane_destination;
  logic [LANES-1:0][COLOR_WIDTH-1:0] lane_other;
  logic [LANES-1:0][2:0]             lane_bank;
  logic [LANES-1:0]                  lane_dx;
  logic [LANES-1:0]                  result_valid;
  logic [LANES-1:0][COLOR_WIDTH-1:0] result;
  logic [2:0]                        operation_count;

  // Writes and banks
  logic [BANKS-1:0]                  write_enable;
  logic [BANKS-1:0][7:0]             write_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  write_data;
  logic [BANKS-1:0]                  command_enable;
  logic [BANKS-1:0]                  command_write;
  logic [7:0]                        command_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  command_data;
  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][7:0]             bank_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  bank_data;
  logic [BANKS-1:0][WORD_WIDTH-1:0]  read_data;
  logic                              tile_io_idle;
  logic                              leave_idle;
  logic                              load_last_error;

  // Configuration
  logic [3:0]           request;
  logic [3:0]           acknowledge;
  logic [SET_WIDTH-1:0] shadow_set0;
  logic [SET_WIDTH-1:0] shadow_set1;
  logic [CLEAR_WIDTH-1:0] shadow_clear;
  logic [SET_WIDTH-1:0] active_set0;
  logic [SET_WIDTH-1:0] active_set1;
  logic [CLEAR_WIDTH-1:0] active_clear;
  logic [127:0]         snapshot;
  logic                 hold_port;
  logic                 pipe_idle;
  logic                 count_busy;

  // Legal lane counts
  if (LANES < 3 || LANES > 6) begin : lanes_check
    $error("LANES must be 3 to 6");
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Reset synchronizers
  reset_sync core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .port_reset(core_port_reset),
    .reset(core_reset)
  );

  reset_sync apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .port_reset(apb_port_reset),
    .reset(apb_reset)
  );

  // Fragment port
  frag_in fragment_port (
    .clk(core_clk),
    .reset(core_reset),
    .port_reset(core_port_reset),
    .test_enable(scan_en),
    .hold_port(hold_port),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_data(frag_data),
    .take(take),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pixels(head_pixels),
    .fragment_accepted(fragment_accepted),
    .blend_waiting(blend_waiting),
    .empty(skid_empty)
  );

  // X1 and X2
  expander #(
    .LANES(LANES)
  ) operation_expander (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pixels(head_pixels),
    .take(take),
    .stall(stall),
    .write_banks_ahead(b2_banks),
    .next_pixels(next_pixels),
    .next_address(next_address),
    .command_waiting(command_waiting),
    .command_opcode(command_opcode),
    .command_mask(command_mask),
    .command_start(command_start),
    .command_done(command_done),
    .x2_pixels(x2_pixels),
    .x2_address(x2_address),
    .x2_lane_valid(x2_lane_valid),
    .x2_lane_source(x2_lane_source),
    .x2_lane_target(x2_lane_target),
    .x2_lane_bank(x2_lane_bank),
    .x2_lane_dx(x2_lane_dx),
    .x2_set(x2_set),
    .x1_valid(x1_valid),
    .x1_blend(x1_blend)
  );

  // Stall, hazard tables and bank requests
  bank_scheduler scheduler (
    .clk(core_clk),
    .reset(core_reset),
    .next_pixels(next_pixels),
    .next_address(next_address),
    .x2_pixels(x2_pixels),
    .x2_address(x2_address),
    .command_waiting(command_waiting),
    .command_start(command_start),
    .stall(stall),
    .b3_pixels(b3_pixels),
    .b3_address(b3_address),
    .b2_banks(b2_banks),
    .window_busy(window_busy),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .command_enable(command_enable),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_data(bank_data)
  );

  // I stage and read data
  read_xbar #(
    .LANES(LANES)
  ) read_crossbar (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .stall(stall),
    .x2_lane_valid(x2_lane_valid),
    .x2_lane_source(x2_lane_source),
    .x2_lane_target(x2_lane_target),
    .x2_lane_bank(x2_lane_bank),
    .x2_lane_dx(x2_lane_dx),
    .x2_set(x2_set),
    .active_set0(active_set0),
    .active_set1(active_set1),
    .read_data(read_data),
    .lane_valid(lane_valid),
    .lane_source(lane_source),
    .lane_state(lane_state),
    .lane_constant(lane_constant),
    .lane_destination(lane_destination),
    .lane_other(lane_other),
    .lane_bank(lane_bank),
    .lane_dx(lane_dx),
    .operation_count(operation_count)
  );

  // Blend lanes, R to B3
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    blend_lane blend (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(scan_en),
      .valid(lane_valid[lane]),
      .source(lane_source[lane]),
      .destination(lane_destination[lane]),
      .state(lane_state[lane]),
      .constant(lane_constant[lane]),
      .result_valid(result_valid[lane]),
      .result(result[lane])
    );
  end

  // W stage and write history
  write_xbar #(
    .LANES(LANES)
  ) write_crossbar (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_dx(lane_dx),
    .lane_other(lane_other),
    .result(result),
    .b3_pixels(b3_pixels),
    .b3_address(b3_address),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  // Load, flush and clear
  tile_io tile_streams (
    .clk(core_clk),
    .reset(core_reset),
    .port_reset(core_port_reset),
    .test_enable(scan_en),
    .command_start(command_start),
    .command_opcode(command_opcode),
    .command_mask(command_mask),
    .command_done(command_done),
    .active_clear(active_clear),
    .ld_tvalid(ld_tvalid),
    .ld_tready(ld_tready),
    .ld_tdata(ld_tdata),
    .ld_tlast(ld_tlast),
    .fl_tvalid(fl_tvalid),
    .fl_tready(fl_tready),
    .fl_tdata(fl_tdata),
    .fl_tlast(fl_tlast),
    .bank_enable(command_enable),
    .bank_write(command_write),
    .bank_address(command_address),
    .bank_data(command_data),
    .read_data(read_data),
    .leave_idle(leave_idle),
    .load_last_error(load_last_error),
    .idle(tile_io_idle)
  );

  // Tile memory
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    tile_bank memory (
      .rd_out(read_data[bank]),
      .addr_in(bank_address[bank]),
      .we_in(bank_write[bank]),
      .wd_in(bank_data[bank]),
      .clk(core_clk),
      .ce_in(bank_enable[bank]),
      .test_enable(scan_en)
    );
  end

  // The write crossbar follows its own copy of the lane valid bits.
  logic unused_result_valid;
  assign unused_result_valid = ^result_valid;

  // Occupancy
  assign pipe_idle = skid_empty & ~x1_valid & ~window_busy & tile_io_idle;
  assign count_busy = blend_waiting | x1_blend | window_busy;

  // Register the idle bit before it crosses, so that its synchronizer samples one flop
  logic idle_status;

  always_ff @(posedge core_clk) begin
    idle_status <= pipe_idle;
  end

  // Start a new batch in the first busy cycle after idle
  assign leave_idle = idle_status & ~pipe_idle;

  // Active state, commits and counters
  config_sync configuration (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .request(request),
    .acknowledge(acknowledge),
    .shadow_set0(shadow_set0),
    .shadow_set1(shadow_set1),
    .shadow_clear(shadow_clear),
    .active_set0(active_set0),
    .active_set1(active_set1),
    .active_clear(active_clear),
    .pipe_idle(pipe_idle),
    .hold_port(hold_port),
    .count_fragment(fragment_accepted),
    .count_stall(stall),
    .count_busy(count_busy),
    .count_operations(operation_count),
    .snapshot(snapshot)
  );

  // APB registers
  apb_regs #(
    .LANES(LANES)
  ) registers (
    .apb_clk(apb_clk),
    .port_reset(apb_port_reset),
    .reset(apb_reset),
    .test_enable(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .acknowledge(acknowledge),
    .snapshot(snapshot),
    .pipe_idle(idle_status),
    .load_last_error(load_last_error),
    .request(request),
    .shadow_set0(shadow_set0),
    .shadow_set1(shadow_set1),
    .shadow_clear(shadow_clear)
  );

endmodule
