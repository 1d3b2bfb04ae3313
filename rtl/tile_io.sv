// Tile load, flush and clear

module tile_io
  import rop_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             port_reset,
  input  logic                             test_enable,

  // Command from X1
  input  logic                             command_start,
  input  logic [1:0]                       command_opcode,
  input  logic [TARGETS-1:0]               command_mask,
  output logic                             command_done,

  // Clear colours
  input  logic [CLEAR_WIDTH-1:0]           active_clear,

  // Load stream
  input  logic                             ld_tvalid,
  output logic                             ld_tready,
  input  logic [127:0]                     ld_tdata,
  input  logic                             ld_tlast,

  // Flush stream
  output logic                             fl_tvalid,
  input  logic                             fl_tready,
  output logic [127:0]                     fl_tdata,
  output logic                             fl_tlast,

  // Bank requests
  output logic [BANKS-1:0]                 bank_enable,
  output logic [BANKS-1:0]                 bank_write,
  output logic [7:0]                       bank_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0] bank_data,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] read_data,

  // Status
  input  logic                             leave_idle,
  output logic                             load_last_error,
  output logic                             idle
);

  localparam int BACKLOG = 3;

  // Command state
  logic               running;
  logic [1:0]         opcode;
  logic [TARGETS-1:0] pending_targets;
  logic [2:0]         target;
  logic [6:0]         beat;
  logic               step;
  logic               target_end;
  logic               final_step;
  logic [2:0]         next_target;
  logic               clearing;
  logic               loading;
  logic               flushing;

  // Load port and beat register
  logic               ld_tready_q;
  logic               load_transfer;
  logic [10:0]        beats_to_take;
  logic               load_valid;
  logic               load_last;
  logic [127:0]       load_data;
  logic               load_clk;

  // Flush reads and buffer: the output register and three more beats
  logic                      flush_read;
  logic                      room;
  logic                      read_pending;
  logic [2:0]                pending_bank;
  logic                      pending_last;
  logic [128:0]              flush_beat;
  logic                      pop;
  logic                      output_free;
  logic                      output_load;
  logic                      output_valid;
  logic                      output_clk;
  logic                      bypass;
  logic                      backlog_pop;
  logic                      backlog_push;
  logic [1:0]                backlog_count;
  logic [1:0]                backlog_read;
  logic [1:0]                backlog_write;
  logic [BACKLOG-1:0][128:0] backlog;
  logic [128:0]              backlog_head;
  logic [BACKLOG-1:0]        backlog_clk;

  // Request banks
  logic [2:0]         row0_bank;
  logic [2:0]         row1_bank;

  assign clearing = running & (opcode == OPCODE_CLEAR);
  assign loading = running & (opcode == OPCODE_LOAD);
  assign flushing = running & (opcode == OPCODE_FLUSH);

  // Read a flush beat only if the buffer can take it beside the one in flight
  assign room = ({1'b0, output_valid} + {1'b0, backlog_count} + {1'b0, read_pending}) <= 3'd3;
  assign flush_read = flushing & room;

  // One step per clear write, flush read or load write
  assign step = clearing | flush_read | (loading & load_valid);
  assign target_end = (opcode == OPCODE_CLEAR) ? (beat[4:0] == 5'd31) : (beat == 7'd127);
  assign final_step = step & target_end & ~(|pending_targets);
  assign next_target = lowest_target(pending_targets);

  // Command sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      opcode <= OPCODE_BLEND;
      pending_targets <= '0;
      target <= '0;
      beat <= '0;
    end else if (command_start) begin
      running <= 1'b1;
      opcode <= command_opcode;
      pending_targets <= command_mask & ~(TARGETS'(1) << lowest_target(command_mask));
      target <= lowest_target(command_mask);
      beat <= '0;
    end else if (step) begin
      if (target_end) begin
        running <= |pending_targets;
        pending_targets <= pending_targets & ~(TARGETS'(1) << next_target);
        target <= next_target;
        beat <= '0;
      end else begin
        beat <= beat + 7'd1;
      end
    end
  end

  // Report the end of a command one cycle late, which keeps the step logic off the X1 load path
  always_ff @(posedge clk) begin
    if (reset) begin
      command_done <= 1'b0;
    end else begin
      command_done <= final_step;
    end
  end

  // Load port, counted apart from the writes to keep ld_tvalid off the sequencing logic
  assign ld_tready = ld_tready_q & ~port_reset;
  assign load_transfer = ld_tvalid & ld_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_to_take <= '0;
      ld_tready_q <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      if (command_start & (command_opcode == OPCODE_LOAD)) begin
        beats_to_take <= {4'($countones(command_mask)), 7'd0};
      end else if (load_transfer) begin
        beats_to_take <= beats_to_take - 11'd1;
      end
      ld_tready_q <= (beats_to_take != 11'd0) & ~(load_transfer & (beats_to_take == 11'd1));
      load_valid <= load_transfer;
    end
  end

  // Check ld_tlast against the count, which wins
  // The error covers the work since the block was last idle, so it clears as the block leaves idle.
  // A LOAD beat is checked some cycles after that, so a set and a clear never meet, and a set wins.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_last_error <= 1'b0;
    end else if (loading & load_valid & (load_last != (beat == 7'd127))) begin
      load_last_error <= 1'b1;
    end else if (leave_idle) begin
      load_last_error <= 1'b0;
    end
  end

  // Load beat, written in the next cycle
  clock_gate load_gate (
    .clk(clk),
    .enable(load_transfer | reset),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (reset) begin
      load_last <= 1'b0;
      load_data <= '0;
    end else begin
      load_last <= ld_tlast;
      load_data <= ld_tdata;
    end
  end

  // Drive the bank requests, beat = {quad_y, quad_x}
  always_comb begin
    row0_bank = target + {beat[5:4], 1'b0};
    row1_bank = row0_bank + 3'd1;
    bank_enable = '0;
    bank_write = '0;
    bank_data = '0;
    if (clearing) begin
      bank_address = {target, beat[4:0]};
      bank_enable = '1;
      bank_write = '1;
      bank_data = {(2*BANKS){active_clear[COLOR_WIDTH*target +: COLOR_WIDTH]}};
    end else begin
      bank_address = {target, beat[6], beat[3:0]};
      if ((loading & load_valid) | flush_read) begin
        bank_enable[row0_bank] = 1'b1;
        bank_enable[row1_bank] = 1'b1;
      end
      if (loading & load_valid) begin
        bank_write[row0_bank] = 1'b1;
        bank_write[row1_bank] = 1'b1;
        bank_data[row0_bank] = load_data[63:0];
        bank_data[row1_bank] = load_data[127:64];
      end
    end
  end

  // Flush reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      pending_bank <= '0;
      pending_last <= 1'b0;
    end else begin
      read_pending <= flush_read;
      pending_bank <= row0_bank;
      pending_last <= beat == 7'd127;
    end
  end

  // Flush port from the output register
  assign fl_tvalid = output_valid & ~port_reset;
  assign pop = fl_tvalid & fl_tready;
  assign flush_beat = {pending_last, read_data[pending_bank + 3'd1], read_data[pending_bank]};

  // Fill the output register from the backlog, or straight from the banks when the backlog is empty.
  // The data select does not depend on fl_tready, which only reaches the enables.
  assign output_free = ~output_valid | pop;
  assign backlog_pop = output_free & (backlog_count != 2'd0);
  assign bypass = output_free & (backlog_count == 2'd0) & read_pending;
  assign backlog_push = read_pending & ~bypass;
  assign output_load = backlog_pop | bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      backlog_count <= '0;
      backlog_read <= '0;
      backlog_write <= '0;
    end else begin
      output_valid <= output_load | (output_valid & ~pop);
      backlog_count <= backlog_count + {1'b0, backlog_push} - {1'b0, backlog_pop};
      if (backlog_pop) begin
        backlog_read <= (backlog_read == 2'(BACKLOG - 1)) ? 2'd0 : backlog_read + 2'd1;
      end
      if (backlog_push) begin
        backlog_write <= (backlog_write == 2'(BACKLOG - 1)) ? 2'd0 : backlog_write + 2'd1;
      end
    end
  end

  // Select the oldest backlog entry
  // The read pointer wraps at BACKLOG - 1, so it never reaches the unused code of its two bits.
  always_comb begin
    backlog_head = backlog[0];
    for (int entry = 1; entry < BACKLOG; entry++) begin
      if (backlog_read == 2'(entry)) begin
        backlog_head = backlog[entry];
      end
    end
  end

  clock_gate output_gate (
    .clk(clk),
    .enable(output_load | reset),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      {fl_tlast, fl_tdata} <= '0;
    end else if (backlog_count != 2'd0) begin
      {fl_tlast, fl_tdata} <= backlog_head;
    end else begin
      {fl_tlast, fl_tdata} <= flush_beat;
    end
  end

  // Backlog entries
  for (genvar entry = 0; entry < BACKLOG; entry++) begin : backlog_entries
    clock_gate entry_gate (
      .clk(clk),
      .enable((backlog_push & (backlog_write == 2'(entry))) | reset),
      .test_enable(test_enable),
      .gated_clk(backlog_clk[entry])
    );

    logic [128:0] stored;

    always_ff @(posedge backlog_clk[entry]) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= flush_beat;
      end
    end

    assign backlog[entry] = stored;
  end

  assign idle = ~running & ~read_pending & ~output_valid;

  // Lowest set target of a mask
  function automatic logic [2:0] lowest_target(input logic [TARGETS-1:0] mask);
    lowest_target = 3'd0;
    for (int index = TARGETS - 1; index >= 0; index--) begin
      if (mask[index]) begin
        lowest_target = 3'(index);
      end
    end
  endfunction

endmodule
