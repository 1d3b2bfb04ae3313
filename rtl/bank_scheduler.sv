// Bank scheduler

module bank_scheduler
  import rop_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Next group in X1 and the group in X2
  input  logic [BANKS-1:0][1:0]            next_pixels,
  input  logic [BANKS-1:0][7:0]            next_address,
  input  logic [BANKS-1:0][1:0]            x2_pixels,
  input  logic [BANKS-1:0][7:0]            x2_address,

  // Commands
  input  logic                             command_waiting,
  output logic                             command_start,

  // Stall and the B3 words
  output logic                             stall,
  output logic [BANKS-1:0][1:0]            b3_pixels,
  output logic [BANKS-1:0][7:0]            b3_address,
  output logic [BANKS-1:0]                 b2_banks,
  output logic                             window_busy,

  // W writes
  input  logic [BANKS-1:0]                 write_enable,
  input  logic [BANKS-1:0][7:0]            write_address,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] write_data,

  // Command requests
  input  logic [BANKS-1:0]                 command_enable,
  input  logic [BANKS-1:0]                 command_write,
  input  logic [7:0]                       command_address,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] command_data,

  // Bank pins
  output logic [BANKS-1:0]                 bank_enable,
  output logic [BANKS-1:0]                 bank_write,
  output logic [BANKS-1:0][7:0]            bank_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0] bank_data
);

  // Hazard tables, one word per bank and stage: I, R, B1, B2, B3
  localparam int STAGES = 5;
  localparam int B3 = STAGES - 1;

  logic [STAGES-1:0][BANKS-1:0][1:0] table_pixels;
  logic [STAGES-1:0][BANKS-1:0][7:0] table_address;
  logic                              held_stall;
  logic                              next_stall;
  logic                              drained;

  // Decide the stall for the group that X2 holds next: the held group while stalled, otherwise the
  // next group from X1. Both outcomes are worked out from registers, and the stall only picks one, to
  // keep its own large fan-out off this loop.
  always_comb begin
    held_stall = 1'b0;
    next_stall = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin

      // Same-pixel hazard against the groups that will stand in I to B3. The held group is not
      // compared with itself.
      next_stall = next_stall | pixel_hazard(next_pixels[bank], next_address[bank], x2_pixels[bank], x2_address[bank]);
      for (int stage = 0; stage < B3; stage++) begin
        held_stall = held_stall | pixel_hazard(x2_pixels[bank], x2_address[bank], table_pixels[stage][bank], table_address[stage][bank]);
        next_stall = next_stall | pixel_hazard(next_pixels[bank], next_address[bank], table_pixels[stage][bank], table_address[stage][bank]);
      end

      // Bank conflict with the writes that W will present
      held_stall = held_stall | ((|x2_pixels[bank]) & (|table_pixels[B3][bank]));
      next_stall = next_stall | ((|next_pixels[bank]) & (|table_pixels[B3][bank]));
    end
  end

  // Stall register
  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall ? held_stall : next_stall;
    end
  end

  // Advance the tables, a stalled cycle sends a bubble into I
  always_ff @(posedge clk) begin
    if (reset) begin
      table_pixels <= '0;
      table_address <= '0;
    end else begin
      table_pixels[0] <= stall ? '0 : x2_pixels;
      table_address[0] <= x2_address;
      for (int stage = 1; stage < STAGES; stage++) begin
        table_pixels[stage] <= table_pixels[stage - 1];
        table_address[stage] <= table_address[stage - 1];
      end
    end
  end

  // Banks of the words in B2, which W writes two cycles later
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      b2_banks[bank] = |table_pixels[B3 - 1][bank];
    end
  end

  assign b3_pixels = table_pixels[B3];
  assign b3_address = table_address[B3];

  // Start a command once X2 to B3 are empty. W may still hold the last write, which the banks take at
  // the same edge, so the command's first access comes one edge later.
  assign drained = ~(|x2_pixels) & ~(|table_pixels);
  assign command_start = command_waiting & drained;
  assign window_busy = ~drained | (|write_enable);

  // Bank pins, reads from X2 gated by the stall
  // Write data follows W's word, which holds between writes, unless a command owns the bank. A command
  // starts only once W is empty, so the two never meet.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic read;
      read = (|x2_pixels[bank]) & ~stall;
      bank_enable[bank] = read | write_enable[bank] | command_enable[bank];
      bank_write[bank] = write_enable[bank] | command_write[bank];
      if (write_enable[bank]) begin
        bank_address[bank] = write_address[bank];
      end else if (command_enable[bank]) begin
        bank_address[bank] = command_address;
      end else begin
        bank_address[bank] = x2_address[bank];
      end
      bank_data[bank] = command_enable[bank] ? command_data[bank] : write_data[bank];
    end
  end

  // One pixel of a read word in flight for writing
  function automatic logic pixel_hazard(input logic [1:0] read_pixels, input logic [7:0] read_address,
                                        input logic [1:0] flight_pixels, input logic [7:0] flight_address);
    return (|(read_pixels & flight_pixels)) & (read_address == flight_address);
  endfunction

endmodule
